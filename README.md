# Dinant-HCU

Dinant-HCU is the Hermite corrector and block-timestep unit of an N-body
integrator chip, in IHP SG13G2 at 100 MHz. Four copies of the hardened lane
`hcu_lane` correct particle records and choose each particle's next
power-of-two step, and the top level `dinant_hcu` keeps the time-bin queue
in 16 SRAM banks and issues the indices of each block step.

<img src="doc/images/dinant_hcu_routed_1_1.png" width="480" alt="dinant_hcu routed: four lanes along the north edge, the ring node under lane 0, the queue in the band above the banks and the walk in the bank channel">

Release 1.1 is commit 211d178. It takes back area and clock power by flow
work alone, at release 1.0's RTL and ports. Its release run, `make signoff SIGNOFF_RUN=release_1_1b THREADS=8` in a fresh clone
with an empty build folder, gives **SIGNOFF PASS hcu_lane** and **SIGNOFF
PASS dinant_hcu** (`signoff run --release` at each level, lock check and
the release 1.1 goals included), with flat timing and every own check
passing (run release_1_1b, `runs/release_1_1.rst`). The release bars leave
the kit's extra DRC decks out at levels of over 10,000 cells. They pass on
both levels' GDS of that run in runs of their own (`--only drc`, each GDS's
checksum the same before and after); on the top, `make drc-extra` passed
in its second run, made alone, after the first had run out of memory
beside the release run's top sign-off. See Release 1.1.

Release 1.0 is commit 36aa8c0 (run release_1_0), signed off the same way
with the extra decks passing at both levels, and stays buildable from that
commit; see Release 1.0.

Release 1.2 is in progress and is not signed off. It adds spare-cell
islands at both levels and then an interface change, a beat 0 that starts
a new record, as a metal-only ECO on the routed lane (specification,
Spare cells and Release 1.2). `make signoff` builds and signs off the base
and the ECO levels together, and it fails on the ECO. In run
signoff_0a324c2, `make signoff` with no arguments from a clean checkout of
0a324c2 (build b21, `runs/signoff_0a324c2.rst`), the base gives **SIGNOFF
PASS hcu_lane** and **SIGNOFF PASS dinant_hcu** at the release bars, with
flat timing, the boundary check and every own check of the base passing.
The ECO stage stops in its route with one short left, so no ECO lane is
built: **SIGNOFF FAIL hcu_lane_eco** and **SIGNOFF FAIL dinant_hcu_eco**,
the ECO's flat timing and own checks fail, and make exits with status 2.
Each miss stands in `signoff/pending`. See Release 1.2.

## Targets

Figures of runs release_1_1b (`runs/release_1_1.rst`, release 1.1) and
release_1_0 (`runs/release_1_0.rst`, release 1.0) unless the row names
another.

| Target | Limit | Release 1.1, run release_1_1b | Release 1.0 | Source |
|---|---|---|---|---|
| Lane latency, interval | 40 cycles, 12 cycles | 37, 12 | 37, 12 | lane bench, 12 runs |
| Particle interval, issue interval | 3.0, 1.0 cycles | 2.994, 1.0 | 2.994, 1.0 | top bench, 12 runs |
| Mutants, default draw | 85% of all, 70% of control | lane 30 of 30, 19 of 20; top 30 of 30, 20 of 20 | the same | sign-off mutants |
| Coverage | 90% lines and branches | lane 98.7% / 98.3%; top 98.6% / 98.2% | the same | sign-off coverage |
| Cells | about 84,000 estimated; 168,801 in the corrected plan | 37,537 a lane and 17,472 at the top at synthesis, 167,620 in all | the same | sign-off size |
| Lane cell area | goal 670,000 um2 | 653,008 um2 | 739,827 um2 | sign-off goals |
| Lane clock-tree cells | goal 30,000 um2 | 25,204 um2, 1,170 cells | 79,830 um2, 1,876 cells | area report |
| Lane setup, hold | 0 ns | +0.036198 ns, +0.053296 ns | +0.094429 ns, +0.054768 ns | sign-off slack |
| Lane clock insertion, skew | 2.7 ns share, 0.35 ns share | 2.288 ns largest, 1.989 ns mean (1.680 ns published without the pin's driver), 0.337 ns | 2.408 ns, 2.124 ns (1.693 ns), 0.257 ns | flow final report, sign-off clocks |
| Lane port skew, slow corner | `clk_core` 0.3 ns, `clk_ring` 0.8 ns | 0.120 ns, 0.046 ns | 0.165 ns, 0.020 ns | sign-off clocks |
| Lane utilization | 62% within 2 points | 61.2% | 62.4% | `make lane-utilization` |
| Lane die area | 1,250,000 um2 (goal 1,140,000) | 1,114,049 um2 (1,292.64 x 861.84 um) | 1,234,518 um2 (1,360.80 x 907.20 um) | sign-off placement, goals |
| Lane IR drop, power | 1.5%; power goal 28.0 mW | 0.119% (1.42 mV), 26.16 mW at typical (clock 6.20) | 0.100% (1.20 mV), 31.56 mW (clock 11.22) | sign-off ir, power |
| Lane DRC, LVS | clean | 0 violations on the main decks; extra decks pass (862 KLayout rules, 0 violations, `--only drc` on the same GDS, 863 s); LVS match | 0 with the extra decks (1,020 s); LVS match | sign-off drc, lvs |
| Top setup, hold | 0 ns | +0.468139 ns slow, +0.042847 ns fast; 36 of 36 items | +0.45822 ns, +0.051802 ns | sign-off slack |
| Top electrical | limits | 19 of 19 items | 19 of 19 | sign-off electrical |
| Top cells, power | recorded | 434,904 um2, 120.41 mW (clock 7.12) | 487,415 um2, 145.92 mW (clock 10.94) | sign-off record |
| Top die area | 16,900,000 um2 (goal 15,500,000) | 15,076,639 um2 (5,491.20 x 2,745.60 um) | 16,608,159 um2 (5,763.36 x 2,881.68 um) | sign-off placement, goals |
| Top IR drop | 1.5% | 0.059% (0.707 mV) | 0.074% (0.893 mV) | sign-off ir |
| Top DRC, LVS | clean | 0 violations on the main decks (590 rules); extra decks pass (862 KLayout rules, 0 violations, `make drc-extra` on the same GDS, 9,951 s, second run); LVS match, 11 of 11 items | 0 on the main and extra decks (3 h 30 min); LVS match | sign-off drc, lvs |
| Flat setup, hold | 0 ns | +0.0362 ns, +0.0428 ns | +0.1278 ns, +0.0518 ns | `make flat-timing` |
| Flat insertion, skew, `clk_core` | 5.1 ns, 0.6 ns | 4.143 ns, 0.476 ns | 4.135 ns, 0.345 ns | `make flat-timing` |
| Flat insertion, skew, `clk_ring` | 5.1 ns, 0.6 ns | 2.816 ns, 0.258 ns | 2.658 ns, 0.151 ns | `make flat-timing` |
| Lane clock-pin spread | 0.08 ns share | `clk_core` 0.019 ns, `clk_ring` 0.034 ns | 0.019 ns, 0.062 ns | `make flat-timing` |
| Arrival spread at the lanes' port registers, flat, slow corner | 0.3 ns | `clk_core` 0.2034 ns, `clk_ring` 0.1099 ns (the specification's port registers, 413 a lane) | `clk_core` 0.2983 ns, `clk_ring` 0.1497 ns on the same registers, measured after its release | `make flat-timing` |
| Hold buffers | 10% | 0.68% flat, 0.65% lane | 0.59%, 0.52% | `make hold-share hold-share-lane` |
| Channels between lanes | at most 50 um | 40.32 um | 40.32 um | `make lane-channels` |
| Scan shift, four-state check | every chain, known outputs | 15 chains flat, 3 in the lane; pass | the same | `make scan-shift-flat scan-shift-lane four-state` |

Figures come from the runs in `runs/runs.rst` and their records. Release
1.1 meets every limit and every release 1.1 goal, and so does release
1.2's base (Release 1.2). Release 1.2's ECO levels, `hcu_lane_eco` and
`dinant_hcu_eco`, are not signed off, and `make signoff` fails on them: in
run signoff_0a324c2 the ECO stage stopped in its route, and they gave
SIGNOFF FAIL with 7 and 9 checks passing, 25 and 23 failing. Each miss
stands in `signoff/pending`.

## Tools and use

The project needs the installed sign-off command `signoff`, which is its
sign-off; only `SIGNOFF PASS` is signed off. It also needs OpenROAD, Yosys
with read_slang, Verilator, Icarus, KLayout with its Python module, rumur
(Debian package), tclsh with tcllib and Python 3.

- The test command is `make ci`, which runs `.ci/run`: model checks, the
  four-state reset check, sign-off of the sources with mutants and coverage
  at both levels, the ECO's patched sources (the lane's design, bench,
  mutants and the fault that the cut-record test must catch, and the top's
  design and bench), the lane through placement with its early sign-off and
  floorplan checks, and the top's netlist with its early sign-off.
- `make backend` builds both levels to GDS, with a post-route ECO stage on
  the extracted parasitics at each level (`flow/eco.tcl` and its sessions;
  at the top it also balances the clock branches and lane pins again), the
  pictures and the hand-off folder. `make handoff` writes GDS (the top
  with the lanes in it), LEF and Liberty at the slow, typical and fast
  corners of both levels, each level's final netlist and the flat netlist,
  SPEF by corner, a standalone SDC for each level, mode and corner (slow
  and fast) written from the final database, the partition budgets, the
  published lane latencies and a manifest. The top takes the lane's views
  from `LANE_VIEWS_FROM` (default `6_final`, the routed lane).
- `make budgets` writes the partition budgets (`doc/partition_budgets.csv`
  and the table that the specification includes) from the reports of the
  sign-off runs and flat timing. It runs `make budget-boundaries` first,
  which times the top's wiring at every lane boundary on the routed top
  (`flow/handoff/top_wires.tcl`) and holds both levels' budgets, that wire
  and the lane outputs' loads to each boundary's period
  (`flow/handoff/boundaries.py`), and it refuses to write on a miss. `make
  budget-boundaries-fails` (in CI) shows the check failing on lane budgets
  that leave the top no wiring.
- `make signoff` is the sign-off from a clean checkout: `make backend`,
  the ECO lane made from the base lane's routed database and the ECO top
  on it (`make eco-lane eco-top`), the sign-off command on `hcu_lane`,
  `dinant_hcu`, `hcu_lane_eco` and `dinant_hcu_eco` at the release bars
  (`--release`, each level with its own `--out`, comparing the main
  figures with the committed `runs/signoff.csv`), flat timing, the own
  checks and the four-state check of the base and of the ECO, the
  partition budgets from this run's reports, the hand-off again with those
  budgets, its manifest naming the commit, and the checksums of the four
  GDS files. Each part runs where an earlier one failed, and the target
  fails if any did. It fails at present on release 1.2's ECO levels (run
  signoff_0a324c2, Release 1.2). It runs at 8 threads unless `THREADS`
  says otherwise: the flow can repeat exactly only at a fixed thread
  count, and not always then (Known weaknesses), and the record was made
  at 8. `SIGNOFF_RUN` names the run in the budgets' Run column (default
  `signoff_` and the commit). It takes hours and runs outside CI. The
  sign-off command refuses `--record` with `--release`, so `make
  signoff-record` writes the record of all four levels in runs of its own,
  to be committed before the release run. At the release bars a level of
  over 10,000 cells is checked without the kit's extra DRC rules; `make
  drc-extra` and `make drc-extra-eco` run them on the same top GDS (3 h 31
  min in run release_1_0), with the GDS's checksum before and after.
- The project's own checks, for what the sign-off command does not measure:
  `make scan-shift-lane scan-shift-flat hold-share hold-share-lane
  lane-utilization lane-channels flat-timing`, and each `*-fails` target
  shows its check failing on a bad input from `tests/cases/`.
- `make lane-area top-area` (part of `make backend`) write each level's
  standard-cell area by class at each stage from placement to the final
  database (`flow/scripts/area_classes.py`): scan flops, clock tree, ties,
  port, hold and repair buffers by the repair that added them, and logic.
  `make area-classes-fails` shows it failing on a buffer whose name tells no
  purpose (CI runs it on the placed lane).
- `make spare-islands` checks the spare islands of both routed levels (the
  mix, ties, open outputs, dont_touch and reach), as the floorplan check
  does at placement; `make spare-islands-fails` shows it failing.
- Release 1.2's ECO: `make eco-src` applies `eco/patches/*.patch` (the
  record buffer, the interface text and the bench) to a copy of the sources
  under `build/eco/src`, for `signoff/hcu_lane_eco.toml` and
  `signoff/dinant_hcu_eco.toml`. `make eco-lane` makes the ECO lane from the
  base lane's routed database (`eco/eco_stage.mk`, `flow/eco_lane/`), `make
  eco-top` the ECO top's GDS from the base top's database and the ECO
  lane's layout, and `make flat-timing-eco target-checks-eco four-state-eco
  drc-extra-eco` run the flat timing, own checks and extra decks on them.
- `make model` runs the Murphi models.

Documents are in `doc/`: the specification, the interface, the design
review, the queue models and the integration notes. Run records are in
`runs/`.

## RTL state

The RTL is frozen at commit c29eda7, the last RTL change: the corrector
reads the word that a correction writes one cycle ahead, which the lane's
routed timing called for (run lane_columns). The lane bench's 12 runs pass
on it (16 of 16 items of sign-off's bench check, latency 37, interval 12),
as do the top bench's 12 runs. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Known weaknesses

- Other mutant draws (`signoff run ... --only mutants --seed N -j 3`, each
  with its own `--out`, in the release clone at 36aa8c0, run release_1_0):
  top seed 2 28 of 30 and 20 of 20, seed 3 27 of 30 and 18 of 20; lane
  seeds 2 and 3 29 of 30 and 19 of 20 each, as measured before. They were
  not drawn again for release 1.1, whose RTL and benches are release
  1.0's; its default draws gave the same scores. The survivors left are
  argued in the specification, Verification. The lane's default draw leaves one control
  survivor (a clock gate's enable stuck at 1 in the corrector's adder
  operands).
- The ECO's second round, when it changes nothing, still destroys and
  routes again the wires of every port net (397 on the lane), and its early
  exit counts the nets that are over the fanout limit only by their antenna
  diodes as violations, so the second round runs on a lane that sign-off
  passes (run clean_build).
- The top's route stage begins with a clock balance on global-route
  estimates read back as SPEF. Those estimates are pessimistic for the long
  clock wires: on the extraction the ECO found the branches 0.06 to 0.35 ns
  early and delayed them again. The ECO's balance on the extraction is the
  last word (run clean_build, build 4).
- `make drc-extra` takes 3 h 31 min on the top (run release_1_0; 2 h 46
  min on run release_1_1b's GDS at six threads, alone), most of it in the
  kit's latch-up deck, which runs on one thread, so it runs outside `make
  signoff` and CI. A deck took up to 12 GB: beside the top's sign-off it
  ran out of memory on 47 GB in run release_1_1b, so it runs alone (at
  most 19.5 GB in use in the run alone).
- `scan_en` and `test_mode` are held by case analysis in both signed-off
  modes at both levels, so no path through them is timed. The top's
  scan-enable tree reaches the lane pins 4.54 ns after the port (run
  lane_budgets, build b19), and the time that `scan_en` needs to settle
  between shift and capture is left to the tester.
- The lane's own sign-off times its inputs driven by `sg13g2_buf_2`, as the
  budget has it. Over the top's wiring the scan inputs and resets reach the
  lane pins with transitions of up to 1.30 and 1.40 ns (run lane_budgets,
  build b19), so the first stage behind those pins is slower in the top
  than in the lane's run; flat timing times the real transitions.
- The flow does not always repeat at a fixed thread count. Release 1.1's
  run rebuilt builds b16 and t16 byte for byte, and build b21 (run
  signoff_0a324c2) has build b19's figures to every recorded digit at both
  levels, but build b20 (run signoff_b7152a1), at the same stage inputs,
  routed the lane differently and ended at +0.041 ns setup against
  +0.171 ns. Builds b20 and b21 start the clock tree from the same
  placement database; their clock-tree logs first differ in the detailed
  placement after the tree, which mirrored 16,808 instances in build b20
  and 16,809 in build b21. What makes that step differ is not known.
- The post-route ECO runs `repair_timing` with the check
  `design_is_routed` answering no. On a routed database the installed
  `repair_timing` takes its parasitics from the detailed routing and
  updates them by an incremental global route, which crashed the ECO
  session (a segmentation fault in the global router on the first cell
  sizing, run signoff_b9457e5); so the repair sizes cells on the extracted
  parasitics and adds no buffers for setup, as the ECO intends, and the
  next round's extraction times what it changed.
- Neither level is checked against the kit's density rules, which apply
  after metal fill. The block carries no metal fill, so both are left to
  the chip.
- The unit has 167,620 cells at synthesis against the requirements'
  estimate of about 84,000. The specification, Size, gives the causes
  (records in flight held in flops, FP32 units built for the 10 ns cycle,
  queue tables in registers).

## Release 1.0

Release 1.0 is commit 36aa8c0. Its databases were built by one `make
backend` from a clean checkout of cd107db and signed off by `make signoff
SIGNOFF_RUN=release_1_0 THREADS=8` at 36aa8c0, whose flow is the same
(run release_1_0). The commits after it that belong to release 1.0 add
only its record, the documents and the partition budgets that its release
run wrote; main's flow has changed since, for release 1.1. What is signed
off:

| Level | Verdict | Bars | DRC decks |
|---|---|---|---|
| `hcu_lane` | SIGNOFF PASS, 29 checks | release (`--release`) | main decks in the release run; extra decks pass in a run of their own on the same GDS (1,020 s) |
| `dinant_hcu` | SIGNOFF PASS, 31 checks | release (`--release`) | main decks in the release run; extra decks pass in `make drc-extra` on the same GDS (3 h 30 min) |
| flat, own checks | FLAT TIMING PASS, every own check passes | the specification's targets | not applicable |

Each GDS's sha256 was taken before and after its extra decks and is the
release run's (lane 165d1a78...e420, top 7cfeb821...b3b). `signoff/pending`
was empty at 36aa8c0. The open items were those under Known weaknesses.

The release run was started at cd107db in a fresh clone with an empty
build folder. `make backend` built both levels to GDS in 1 h 46 min. Its
sign-off then stopped at once at both levels: sign-off refuses `--record`
with `--release`. The recipe was fixed (c99d5a0, e14d741), the top's main
figures recorded in a run of their own (36aa8c0), and `make signoff` run
again in the same clone at 36aa8c0, where make rebuilt no stage, since no
stage's inputs changed in content. Both flow fixes of run clean_build, build
3, are in that flow: the top's route stage takes 15 minutes (3 h 4 min at
f877df2) with 0.45% hold buffers, and the capacitance item that build 3
failed passes. The record of the run, its wall times and every figure
against the README's earlier ones, is `runs/release_1_0.rst`.

## Release 1.1

Release 1.1 is commit 211d178. It takes back area and clock power by flow
work alone, with the RTL frozen at c29eda7 and the benches locked
(specification, Release 1.1). Its goals stand as `[[goal]]` entries in
`signoff/hcu_lane.toml` and `signoff/dinant_hcu.toml`. Its release run,
release_1_1b, was `make signoff SIGNOFF_RUN=release_1_1b THREADS=8` in a
fresh clone of 211d178 with an empty build folder, at the start of a
session: 2 h 7 min, exit status 0 (`runs/release_1_1.rst`). It rebuilt
byte for byte the databases of builds b16 and t16, which had passed
sign-off at the release bars in folders of their own. The commits after
211d178 add only records, documents and the budgets that the run wrote;
the flow is 211d178's. What is signed off:

| Level | Verdict | Bars | DRC decks |
|---|---|---|---|
| `hcu_lane` | SIGNOFF PASS, 29 checks, goals 6 of 6, record 17 of 17 | release (`--release`) | main decks in the release run (590 rules, 0 violations); extra decks pass on the same GDS in a run of their own (862 rules, 0 violations, 863 s) |
| `dinant_hcu` | SIGNOFF PASS, 31 checks, goals 4 of 4, record 21 of 21 | release (`--release`) | main decks in the release run (590 rules, 0 violations); extra decks pass in `make drc-extra` on the same GDS, alone, in the next session (862 rules, 0 violations, 9,951 s); its first run, beside the top's sign-off, failed when the kernel killed deck extra0 for want of memory |
| flat, own checks | FLAT TIMING PASS, every own check passes | the specification's targets | not applicable |

GDS checksums of the run (`build/signoff/gds.sha256`): lane 1b7842ec...d25,
top 48623981...d6e, each the same before and after its extra decks.
`signoff/pending` was empty at 211d178. The open items are those below and
under Known weaknesses.

Release 1.1's goals against release 1.0 (run release_1_1b; release 1.0 from
run release_1_0):

| Goal | Bound | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Lane standard-cell area after routing | 670,000 um2 | 653,008 um2 | 739,940 um2 in its record |
| Lane clock-tree cells | 30,000 um2 | 25,204 um2 (1,170 cells) | 79,830 um2 (1,876 cells) |
| Lane power at the sign-off workload | 28.0 mW | 26.159 mW | 31.56 mW |
| Lane die, 3:2 at 62% | 1,140,000 um2 | 1,114,049 um2 at 61.2% | 1,234,518 um2 |
| Top die, 2:1 | 15,500,000 um2 | 15,076,639 um2 | 16,608,159 um2 |
| Top clock-tree cells, top power (recorded) | none | 26,534 um2, 120.41 mW | 57,879 um2, 145.92 mW |

The first release run, release_1_1 at 84f313b, passed sign-off at the
release bars at both levels with every goal met, and is not a release:
probes after it found that the flat check of the port-register spread
judged only the flops that the flow hangs on its port roots (349 a lane),
not the specification's port registers (the first and last flops on each
port path, 413 a lane). On the specification's registers its `clk_ring`
spread was 0.3948 ns against 0.3 ns, because the tree builder took the
ring's port root as one sink and built two levels above it. Since 0cffd12
the flat check takes the specification's rule
(`scripts/flat_timing/port_registers.tcl`) and the lane's tree takes the
ring's port root out; in run release_1_1b the spread is 0.1099 ns. Release
1.0's databases pass the corrected check (`clk_core` 0.2983 ns, `clk_ring`
0.1497 ns). Its record is `runs/release_1_1_first_run.rst`.

The means, each with its record:

| Work | State | Record |
|---|---|---|
| Area by class at each stage | in `make backend`; excerpts for release 1.0 and 1.1 | `runs/area_classes_release_1_0.txt`, `runs/area_classes_release_1_1.txt` |
| Ties, up to 8 pins within 80 um | both levels; LVS and the antenna check pass | `runs/tie_groups.rst` |
| Lane tree | grouped leaves (wide ones on `sg13g2_buf_8`), gates moved, single gated roots, balance by subtrees, the ring's port root taken out | `runs/lane_tree_trials.rst`, `runs/release_1_1_first_run.rst` (trials ring1 to ring3) |
| Top tree | the lane's rules below the trunk and branches; the router keeps 0.30 of Metal3 back | `runs/top_tree_trials.rst` |
| Repair buffers | reported by purpose; 3,851 of the lane's sg13g2_buf_1 at 6_final are fanout repair, which the fanout limit of 8 asks for, 899 of them on the scan enable | area report |
| Outlines | lane growth factor 1.13 (222 rows); the top follows at 2:1 | specification, Lane outline and Top outline |
| Builds | b11 to b15, t13, t15; b16, t16 | `runs/release_1_1_builds.rst`, `runs/release_1_1_first_run.rst` |

Open and weak in release 1.1:
- The lane's `clk_core` skew, 0.337 ns against its 0.35 ns share, depends
  on the route of a few clock-gate nets. The gated roots stand at the mean
  of their leaves, up to 108 um from their weak `sg13g2_slgcp_1` gates; in
  run release_1_1 one record-buffer word's gate net was routed 1.64 times
  its half-perimeter and the same tree's skew was 0.495 ns. The fix (gated
  roots at the gate's pin, and the skew reported on the route stage's
  extraction) is not made (`runs/release_1_1_first_run.rst`, Lane clock
  skew). A trial after the release put the gated roots at the gates' pins
  at both levels: the lane's routed skew fell to 0.263 ns and it passed
  sign-off at the release bars, but the top on it stopped in its route
  stage with routing congestion too high after hold repair
  (`runs/gated_root_trial.rst`); the flow is unchanged.
- The top's `clk_core` register skew is 0.401 ns (0.258 ns in release
  1.0). A probe of build t16 (`runs/release_1_1.rst`, Top register skew)
  found the band branch 0.22 to 0.26 ns ahead of the bank channel and the
  issue port registers on the extraction, with 0.155 ns at the tree stage:
  the placement estimate gives the band's 1,120 um branch net 2,200 ohm
  against 569 ohm extracted, and the ECO's balance only delays early
  branches. It fails nothing, and it sets the top's worst hold path (+0.043
  ns, band into channel). Not fixed.
- The lane's setup slack is +0.036 ns (+0.112 ns in run release_1_1, the
  same tree but for the ring). A probe (`runs/release_1_1.rst`, Lane setup
  slack) found the route stage's repair on global-route estimates sizing
  two buffers of the corrector's read path smaller; the clock is not the
  cause. One endpoint is under +0.1 ns.
- Release 1.0 meets the flat port-register spread on the specification's
  registers with 1.7 ps to spare on `clk_core` (0.2983 ns).
- The flow's own electrical report counts antenna diodes as fanout loads,
  which sign-off leaves aside; its fanout lines on diode nets are not
  misses. The area report's "widest fanout" of clock nets counts them too:
  its 6_final line for the lane in run release_1_1b reads 9, which an
  `odb` read of that `6_final.odb` found to be three clock-gate branch nets
  of the record buffer, each with 8 clock loads and one `sg13g2_antennanp`.
  The report does not yet leave the diodes out.
- The scan enable's fanout repair is left as `repair_design` builds it:
  899 `sg13g2_buf_1` for 5,037 loads, where about 720 would meet fanout 8.

## Release 1.2

Release 1.2 is in progress and is not signed off: `make signoff` fails on
its ECO levels (run signoff_0a324c2; specification, Release 1.2). The
main RTL stays frozen at c29eda7 and the main benches stay locked. Its work, each with its
record:

| Work | State | Record |
|---|---|---|
| Spare islands, both levels | placed after global placement; lane 55 islands (8,896 um2, 1.35%, every register within 108.9 um), top 37 (5,973 um2, 1.39%, within 212.0 um); floorplan check, `make spare-islands` and the area report's spare class judge them | `runs/spare_trial.rst`, `runs/release_1_2_base.rst` |
| Base build and sign-off | build b21, by `make signoff` from a clean checkout of 0a324c2: SIGNOFF PASS `hcu_lane` 29 and `dinant_hcu` 31 at the release bars, lock included; flat timing, the boundary check and every own check of the base pass (run signoff_0a324c2). Build b21 has build b19's figures (run lane_budgets). Build b20 before it, at the same stage inputs, gave SIGNOFF PASS at both levels too, with the lane at +0.041 ns setup; the exit status of that `make signoff` was not captured (run signoff_b7152a1) | `runs/signoff_0a324c2.rst`, `runs/lane_budgets.rst`, `runs/signoff_b7152a1.rst`, `runs/release_1_2_base.rst` |
| The change, in `eco/` | restart on beat 0, dropped on the two cycles of a word-0 correction; the ready-flag form cost the interval (12.4 cycles) | `runs/eco_interval.rst` |
| Cut-record test | 60 cases in a sustained stream, in the patched `test=framing` run; passes on the patched RTL (latency 37, interval 12.0); fails without the word-0 condition (sign-off's faults check) and on the frozen RTL | `runs/eco_interval.rst` |
| ECO sources in CI | the patched lane's design, bench, mutants (30 of 30, 19 of 20) and fault; the patched top's design and bench | `.ci/run` |
| ECO stage on the routed lane | does not build an ECO lane on the current base. In run signoff_0a324c2 on build b21's lane, the mapping takes 13 gates of six islands, and the route leaves, after its second attempt, one short on Metal3 between the extended net of `rec_in_header[18]` and a corrector net, at no spare gate, so the stage stops. On build b20's lane (a probe) the mapping stopped: the open spares of the eight islands nearest the port stage fell short of the change. On build b18's lane (build b17's layout) it routed clean and the ECO missed setup by 1.73 ns | `runs/signoff_0a324c2.rst`, `runs/eco_stage.rst` |
| ECO sign-off, flat timing, own checks | run by `make signoff`, and fail (run signoff_0a324c2): SIGNOFF FAIL `hcu_lane_eco`, 7 passed (lock, design, bench, coverage, mutants, size, faults) and 25 failed; SIGNOFF FAIL `dinant_hcu_eco`, 9 passed and 23 failed; FLAT TIMING FAIL; scan shift, hold share and utilization fail; channels and the four-state check pass. All but three misses are for want of the ECO lane; `runs/signoff.csv` has no row for either ECO level, and the ECO top's frozen check stops on "frozen.start is the final layout itself". A row each in `signoff/pending` (58) | `runs/signoff_0a324c2.rst`, `signoff/pending` |
| ECO extra DRC decks | not run: no ECO GDS | |
| Release run | not made | |

<img src="doc/images/hcu_lane_routed_1_2.png" width="480" alt="hcu_lane of build b19 routed, the spare islands in black in rows across the core">

Base figures of build b21 (run signoff_0a324c2, `make signoff` from a
clean checkout), which are build b19's to every recorded digit (run
lane_budgets, the lane budgets that close across the top's wiring), of
build b20 (run signoff_b7152a1) and of build b17 before them, against
release 1.1 (run release_1_1b); area by class of build b17 in
`runs/area_classes_release_1_2_base.txt`:

| Figure | Bound | Builds b21 and b19 | Build b20 | Build b17 | Release 1.1 |
|---|---|---|---|---|---|
| Lane cell area after routing | 670,000 um2 | 662,869 um2 | 662,789 um2 | 661,944 um2 | 653,008 um2 |
| Lane clock-tree cells | 30,000 um2 | 25,282 um2 (1,176 cells) | 25,282 um2 (1,176 cells) | 25,282 um2 (1,176 cells) | 25,204 um2 |
| Lane power | 28.0 mW | 26.263 mW (clock 6.20) | 26.250 mW (clock 6.20) | 26.165 mW (clock 6.19) | 26.159 mW |
| Lane die, utilization | 1,140,000 um2, 62% within 2 points | 1,114,049 um2, 62.1% | 1,114,049 um2, 62.1% | 1,114,049 um2, 62.0% | 1,114,049 um2, 61.2% |
| Top die | 15,500,000 um2 | 15,076,639 um2 | 15,076,639 um2 | 15,076,639 um2 | 15,076,639 um2 |
| Top cells, power | none | 439,713 um2, 120.79 mW | 440,779 um2, 120.76 mW | 440,413 um2, 120.39 mW | |
| Lane setup, hold | 0 ns | +0.170792, +0.056032 ns | +0.041275, +0.058491 ns | +0.071492, +0.045569 ns | +0.036198, +0.053296 ns |
| Top setup, hold | 0 ns | +0.448488, +0.037295 ns | +0.419323, +0.068647 ns | +0.367809, +0.081592 ns | +0.468139, +0.042847 ns |
| Flat setup, hold | 0 ns | +0.1712, +0.0373 ns | +0.0413, +0.0585 ns | +0.0715, +0.0456 ns | +0.0362, +0.0428 ns |
| Flat `clk_core` insertion, skew, port-register spread, lane pins | 5.1, 0.6, 0.3, 0.08 ns | 4.108, 0.489, 0.2155, 0.013 ns | 4.122, 0.389, 0.2341, 0.015 ns | 4.115, 0.469, 0.2260, 0.014 ns | 4.143, 0.476, 0.2034, 0.019 ns |
| Flat `clk_ring` insertion, skew, port-register spread, lane pins | 5.1, 0.6, 0.3, 0.08 ns | 2.824, 0.202, 0.1397, 0.056 ns | 2.743, 0.144, 0.0768, 0.017 ns | 2.660, 0.155, 0.0948, 0.046 ns | 2.816, 0.258, 0.1099, 0.034 ns |
| Lane published latency `clk_core`, `clk_ring` | none | 1.687, 0.685 ns | 1.687, 0.684 ns | 1.685, 0.683 ns | 1.680, 0.686 ns |
| Hold buffers, flat and lane | 10% | 0.66%, 0.63% | 0.68%, 0.63% | 0.65%, 0.61% | 0.68%, 0.65% |
| Lane, top IR drop | 1.5% | 0.109%, 0.059% | 0.114%, 0.059% | 0.113%, 0.059% | 0.119%, 0.059% |
| Spare share, lane and top | 1% to 1.5% | 1.34%, 1.39% | 1.34%, 1.39% | 1.35%, 1.39% | none |
| Lane boundaries, smallest margin | 0 ns | records out +0.187 ns, ring hop +0.214 ns; loads within budget | records out +0.185 ns, ring hop +0.215 ns; loads within budget | not checked | not checked |

The lane's whole sign-off runs (`--record`) took the kit's extra DRC decks
too and passed them (drc 3 of 3 items: 1,297 s in build b19, 878 s in
build b17), and on build b20's lane GDS in a run of their own (862 rules,
0 violations, 734 s, run signoff_b7152a1). They were not run on build
b21's GDS at either level, and the top's extra decks were not run on
builds b17, b19, b20 or b21. `signoff/pending` holds the ECO's misses of
run signoff_0a324c2, a row each: the ECO stage (`eco:stage`), every check
of `hcu_lane_eco` and `dinant_hcu_eco` that failed, and the ECO's own
checks (`eco:*`).

Open in release 1.2:
- Release 1.2's ECO is not signed off, and `make signoff` fails on it
  (run signoff_0a324c2). On build b21's lane the ECO stage's route leaves
  a short on Metal3 at (465.02, 525.74) um between `net5064`
  (`rec_in_header[18]` after its input buffer, one of the nets extended
  from a tap) and `u_corrector/mul_product[5]`; the stage blocks spares
  only where faults lie at spare gates, so it stopped after two attempts.
  The spare gates near the port stage lie under other nets' Metal2, so
  the chain spreads over islands 100 to 310 um from it, and where it did
  route (build b18's lane) it missed setup by 1.73 ns
  (`runs/eco_stage.rst`). A base route that keeps Metal2 over the islands'
  pins free is the fix left; it needs the base built and signed off again.
- The ECO top's frozen check stops on "frozen.start is the final layout
  itself": `[frozen]` in `signoff/dinant_hcu_eco.toml` starts from the base
  top's database, and the ECO top's database is a copy of it. It will fail
  with an ECO lane too until the configuration or the ECO top changes.
- `runs/signoff.csv` has no rows for the ECO levels; `make signoff-record`
  writes them once the ECO levels are built.
- The spare flops are registers with their clocks tied low, so flat timing
  allows exactly their clock pins as unclocked register pins (126 in all)
  and notes them.
- The top's first build with islands kept every lattice point with a
  register within 220 um and came to 1.61% of its cells, over the bound;
  it now keeps those within 200 um and checks every register within 220 um
  (212.0 um in build b17).
- The release 1.1 weaknesses above hold for the base; the lane's setup
  margin is +0.171 ns in builds b19 and b21 and the top's register skew
  0.441 ns.
