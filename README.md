# Dinant-HCU

Dinant-HCU is the Hermite corrector and block-timestep unit of an N-body
integrator chip, in IHP SG13G2 at 100 MHz. Four copies of the hardened lane
`hcu_lane` correct particle records and choose each particle's next
power-of-two step, and the top level `dinant_hcu` keeps the time-bin queue
in 16 SRAM banks and issues the indices of each block step.

<img src="doc/images/dinant_hcu_routed.png" width="480" alt="dinant_hcu routed: four lanes along the north edge, the ring node under lane 0, the queue in the band above the banks and the walk in the bank channel">

Release 1.0 is commit 36aa8c0, and both levels pass sign-off at the
release bars: `make signoff
SIGNOFF_RUN=release_1_0 THREADS=8` gives **SIGNOFF PASS hcu_lane** and
**SIGNOFF PASS dinant_hcu** (`signoff run --release` at each level, lock
check included), with flat timing and every own check passing (run
release_1_0: databases built by one make call from a clean checkout of
cd107db, signed off by make at 36aa8c0, whose flow is the same). The
release bars leave the kit's extra DRC decks out at levels of over 10,000
cells. They pass on both levels' release GDS in runs of their own (`--only
drc`, 0 violations, each GDS's checksum the same before and after); see
Release.

## Targets

Figures of run release_1_0 (`runs/release_1_0.rst`) unless the Run column
names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane latency, interval | 40 cycles, 12 cycles | 37, 12 | lane bench, 12 runs |
| Particle interval, issue interval | 3.0, 1.0 cycles | 2.994, 1.0 | top bench, 12 runs |
| Mutants, default draw | 85% of all, 70% of control | lane 30 of 30, 19 of 20; top 30 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | lane 98.7% / 98.3%; top 98.6% / 98.2% | sign-off coverage |
| Cells | about 84,000 estimated; 168,801 in the corrected plan | 37,537 a lane and 17,472 at the top at synthesis, 167,620 in all | sign-off size |
| Lane setup, hold | 0 ns | +0.094429 ns, +0.054768 ns | sign-off slack |
| Lane clock insertion, skew, port skew | 2.7 ns share, 0.35 ns, 0.3 ns | 2.408 ns largest, 2.124 ns mean (1.693 ns published without the pin's driver), 0.257 ns, 0.165 ns | flow final report, sign-off clocks |
| Lane utilization | 62% | 62.4% | `make lane-utilization` |
| Lane die area | 1,250,000 um2 | 1,234,518 um2 (1,360.80 x 907.20 um) | sign-off placement |
| Lane IR drop, power | 1.5% | 0.100% (1.20 mV), 31.56 mW at typical | sign-off ir, power |
| Lane DRC, LVS | clean | 0 violations with the extra decks (862 KLayout rules, `--only drc` on the same GDS, 1,020 s); LVS match | sign-off drc, lvs |
| Top setup, hold | 0 ns | +0.45822 ns slow, +0.051802 ns fast; 36 of 36 items | sign-off slack |
| Top electrical | limits | 19 of 19 items | sign-off electrical |
| Top die area | 16,900,000 um2 | 16,608,159 um2 (5,763.36 x 2,881.68 um) | sign-off placement |
| Top IR drop | 1.5% | 0.074% (0.893 mV) | sign-off ir |
| Top DRC, LVS | clean | 0 violations on the main decks and on the extra decks (`make drc-extra` on the same GDS, 3 h 30 min); LVS match, 11 of 11 items | sign-off drc, lvs |
| Flat setup, hold | 0 ns | +0.1278 ns, +0.0518 ns | `make flat-timing` |
| Flat insertion, skew, `clk_core` | 5.1 ns, 0.6 ns | 4.135 ns, 0.345 ns | `make flat-timing` |
| Flat insertion, skew, `clk_ring` | 5.1 ns, 0.6 ns | 2.658 ns, 0.151 ns | `make flat-timing` |
| Lane clock-pin spread | 0.08 ns share | `clk_core` 0.019 ns, `clk_ring` 0.062 ns | `make flat-timing` |
| Arrival spread at the lanes' port registers | 0.3 ns | 0.265 ns | `make flat-timing` |
| Hold buffers | 10% | 0.59% flat, 0.52% lane | `make hold-share hold-share-lane` |
| Channels between lanes | at most 50 um | 40.32 um | `make lane-channels` |
| Scan shift | every chain | 15 chains flat, 3 in the lane | `make scan-shift-flat scan-shift-lane` |

Figures come from the runs in `runs/runs.rst` and their records. Bold rows
are misses; every miss is in `signoff/pending`, which is empty.

## Tools and use

The project needs the installed sign-off command `signoff`, which is its
sign-off; only `SIGNOFF PASS` is signed off. It also needs OpenROAD, Yosys
with read_slang, Verilator, Icarus, KLayout with its Python module, rumur
(Debian package), tclsh with tcllib and Python 3.

- The test command is `make ci`, which runs `.ci/run`: model checks, the
  four-state reset check, sign-off of the sources with mutants and coverage
  at both levels, the lane through placement with its early sign-off and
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
  sign-off runs and flat timing.
- `make signoff SIGNOFF_RUN=NAME THREADS=8` is the release run: `make
  backend`, the sign-off command on both levels at the release bars
  (`--release`, each level with its own `--out`, comparing the main
  figures with the committed `runs/signoff.csv`), flat timing, the own
  checks and the four-state check, the partition budgets from this run's
  reports, and the hand-off again with those budgets, its manifest naming
  the commit. It takes hours and runs outside CI. The sign-off command
  refuses `--record` with `--release`, so `make signoff-record` writes the
  record in runs of its own, to be committed before the release run. At the release
  bars a top of over 10,000 cells is checked without the kit's extra DRC
  rules; `make drc-extra` runs them on the same top GDS (3 h 31 min in run release_1_0),
  with the GDS's checksum before and after.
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
  seeds 2 and 3 29 of 30 and 19 of 20 each, as measured before. The survivors left are argued in the
  specification, Verification. The lane's default draw leaves one control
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
- `make drc-extra` takes 3 h 31 min on the top (run release_1_0), most of
  it in the kit's latch-up deck (3 h 25 min), which runs on one thread, so
  it runs outside `make signoff` and CI.
- Neither level is checked against the kit's density rules, which apply
  after metal fill. The block carries no metal fill, so both are left to
  the chip.
- The unit has 167,620 cells at synthesis against the requirements'
  estimate of about 84,000. The specification, Size, gives the causes
  (records in flight held in flops, FP32 units built for the 10 ns cycle,
  queue tables in registers).

## Release

Release 1.0 is commit 36aa8c0. Its databases were built by one `make
backend` from a clean checkout of cd107db and signed off by `make signoff
SIGNOFF_RUN=release_1_0 THREADS=8` at 36aa8c0, whose flow is the same
(run release_1_0). Later commits on main add only the release record, the
documents, and the partition budgets that the release run wrote. What is
signed off:

| Level | Verdict | Bars | DRC decks |
|---|---|---|---|
| `hcu_lane` | SIGNOFF PASS, 29 checks | release (`--release`) | main decks in the release run; extra decks pass in a run of their own on the same GDS (1,020 s) |
| `dinant_hcu` | SIGNOFF PASS, 31 checks | release (`--release`) | main decks in the release run; extra decks pass in `make drc-extra` on the same GDS (3 h 30 min) |
| flat, own checks | FLAT TIMING PASS, every own check passes | the specification's targets | not applicable |

Each GDS's sha256 was taken before and after its extra decks and is the
release run's (lane 165d1a78...e420, top 7cfeb821...b3b). `signoff/pending`
is empty. The open items are those under Known weaknesses.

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

## Release 1.1, in progress

Release 1.1 takes back area and clock power by flow work alone, with the
RTL frozen and the benches locked (specification, Release 1.1). Its goals
stand as `[[goal]]` entries in `signoff/hcu_lane.toml` and
`signoff/dinant_hcu.toml`. Every release 1.0 target stays. Main's flow
differs from release 1.0's, so release 1.0 is built from its own commit,
36aa8c0. The release run of release 1.1 has not been made: the figures
below are from the full builds b15 (lane) and t15 (top) of the release 1.1
flow and from `signoff run` on them in folders of their own
(`runs/release_1_1_builds.rst`).

| Goal | Bound | Release 1.0 | Release 1.1 flow | Run |
|---|---|---|---|---|
| Lane cells after routing | 670,000 um2 | 739,940 um2 | 653,013 um2 | b15, sign-off goals 6 of 6 |
| Lane clock-tree cells | 30,000 um2 | 79,830 um2 | 25,238 um2 (1,174 cells) | b15, area report |
| Lane power | 28.0 mW | 31.56 mW | 26.16 mW (clock 6.20 mW, 11.22 in release 1.0) | b15, sign-off power |
| Lane die, 3:2 at 62% | 1,140,000 um2 | 1,234,518 um2 | 1,114,049 um2 (1,292.64 x 861.84 um), 61.2% | b15, sign-off placement, `make lane-utilization` |
| Top die, 2:1 | 15,500,000 um2 | 16,608,159 um2 | 15,076,735 um2 (5,491.20 x 2,745.60 um) | t15 |
| Top clock-tree cells, ties | recorded | 57,879 um2, 3,981 ties | 26,512 um2, 741 ties | t15, area report |
| Top cells, power | recorded | 487,415 um2, 145.92 mW | 434,970 um2, 120.37 mW (clock 7.08 mW) | t15, sign-off record run |

| Work | State | Record |
|---|---|---|
| Area by class at each stage | in `make backend`; excerpts for release 1.0 and for builds b15 and t15 | `runs/area_classes_release_1_0.txt`, `runs/area_classes_release_1_1_builds.txt` |
| Ties, up to 8 pins within 80 um | both levels; lane 752 ties in place of 4,907, top 741 in place of 3,981; LVS and the antenna check pass on the lane of b15 | `runs/tie_groups.rst` |
| Lane tree | grouped leaves (wide ones on `sg13g2_buf_8`), gates moved, single gated roots, balance by subtrees | `runs/lane_tree_trials.rst` |
| Top tree | the lane's rules below the trunk and branches; the router keeps 0.30 of Metal3 back | `runs/top_tree_trials.rst` |
| Repair buffers | reported by purpose; 3,850 of the lane's sg13g2_buf_1 at 6_final are fanout repair, which the fanout limit of 8 asks for, 899 of them on the scan enable | area report |
| Outlines | lane growth factor 1.13 (222 rows); the top follows at 2:1 | specification, Lane outline and Top outline |
| Record | `runs/signoff.csv` written again from builds b15 and t15 | `runs/release_1_1_builds.rst` |
| Release run | not made; it starts a session in a fresh clone | |

On these builds the flat timing passes in both modes at both corners
(setup +0.1119 ns, hold +0.0515 ns; `clk_core` insertion 4.218 ns, skew
0.565 ns against 0.6 ns, port-register spread 0.223 ns, lane pins 0.037 ns)
and every own check passes (scan shift, hold share 0.69% flat and 0.65% in
the lane, utilization 61.2%, channels 40.32 um, four-state check).

Sign-off on these builds, each level in a folder of its own (not the
release run): `signoff run --release` gives **SIGNOFF PASS hcu_lane** (29
passed, goals 6 of 6) and **SIGNOFF PASS dinant_hcu** (31 passed, goals 4
of 4, DRC on the main decks and LVS included). `runs/signoff.csv` holds
their figures; `make signoff-record` runs the top with the figure and goal
groups alone, since outside the release bars a whole top run also takes the
kit's extra DRC decks (over four hours).

Open and weak:
- The release 1.1 run (`make signoff` in a fresh clone) and `make
  drc-extra` on its top GDS are still to be made.
- The lane's clock skew is 0.495 ns (sign-off), over the 0.35 ns share
  that was derived for release 1.0's tree, and the flat `clk_core` skew
  leaves 35 ps to its 0.6 ns limit. The lane's skew grew from 0.290 ns at
  the tree stage to 0.495 ns after routing, and the cause is not found.
- The lane's port skew in sign-off is 0.329 ns (0.165 ns in release 1.0).
- The top's register skew is 0.389 ns in the flow's final report (0.258 ns
  in release 1.0).
- The flow's own electrical report counts antenna diodes as fanout loads,
  which sign-off leaves aside; its fanout lines on diode nets are not
  misses.

