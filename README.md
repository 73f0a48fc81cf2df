# Dinant-HCU

Dinant-HCU is the Hermite corrector and block-timestep unit of an N-body
integrator chip, in IHP SG13G2 at 100 MHz. Four copies of the hardened lane
`hcu_lane` correct particle records and choose each particle's next
power-of-two step, and the top level `dinant_hcu` keeps the time-bin queue
in 16 SRAM banks and issues the indices of each block step.

<img src="doc/images/dinant_hcu_routed.png" width="480" alt="dinant_hcu routed: four lanes along the north edge, the ring node under lane 0, the queue in the band above the banks and the walk in the bank channel">

The design is **not signed off**. The lane `hcu_lane` is signed off:
`signoff run signoff/hcu_lane.toml` gives **SIGNOFF PASS hcu_lane** with 28
checks passed, setup +0.096 ns and hold +0.063 ns (run lane_signoff, commit
1caa4a2). The top `dinant_hcu` was rebuilt with its logic placed by data
flow, a `clk_ring` trunk and a clock balance after routing (run
top_regions). Its sign-off passes every check that finished, slack (setup
and hold in both modes at the slow and fast corners), electrical, clocks,
LVS, IR drop, power and mutants among them, and its KLayout DRC with the
extra rules passes in a run of its own, 3 of 3 items in 15,746 s (run
top_regions, Top DRC). Its sign-off was not run whole with one verdict. Flat timing across both levels passes every figure. Every open item
is in `signoff/pending`. The first build of both levels by one make call
at the release candidate (run clean_build, build 3) passes sign-off at the
release bars at the lane and fails one electrical item at the top, and its
top's route stage takes three hours; see Release.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane latency, interval | 40 cycles, 12 cycles | 37, 12 | lane bench, 12 runs, run lane_signoff |
| Particle interval, issue interval | 3.0, 1.0 cycles | 2.994, 1.0 | top bench, 12 runs, run top_regions |
| Mutants | 85% of all, 70% of control | lane 30 of 30, 19 of 20; top 30 of 30, 20 of 20 | sign-off mutants, runs lane_signoff, top_regions |
| Coverage | 90% lines and branches | lane 98.7% / 98.3%; top 98.47% / 97.70% | sign-off coverage |
| Cells | about 84,000 estimated; 168,801 in the corrected plan | 37,537 a lane and 17,472 at the top at synthesis, 167,620 in all | sign-off size |
| Lane setup, hold | 0 ns | +0.0959 ns, +0.0627 ns | lane_signoff |
| Lane clock insertion, skew, port skew | 2.7 ns share, 0.35 ns, 0.3 ns | 2.540 ns with the pin's driver (1.711 ns published without it), 0.260 ns, 0.152 ns | lane_columns, lane_signoff |
| Lane utilization | 62% | 62.4% | lane_signoff, `make lane-utilization` |
| Lane die area | 1,250,000 um2 | 1,234,518 um2 (1,360.80 x 907.20 um) | lane_signoff |
| Lane IR drop, power | 1.5% | 0.100%, 31.58 mW at typical | lane_signoff |
| Lane DRC, LVS | clean | 0 violations, match | lane_signoff |
| Top setup, hold | 0 ns | +0.33 ns slow, +0.03 ns fast in the flow; sign-off slack passes, 36 of 36 items | top_regions |
| Top electrical | limits | passes, 19 of 19 items | top_regions |
| Top die area | 16,900,000 um2 | 16,608,159 um2 (5,763.36 x 2,881.68 um) | floorplan, run top_regions |
| Top IR drop | 1.5% | 0.07% VDD (0.89 mV), 0.07% VSS (0.81 mV) | top_regions |
| Top DRC, LVS | clean | DRC passes with the extra rules (`--only drc`, 15,746 s); LVS match, 11 of 11 items | top_regions |
| Flat setup, hold | 0 ns | +0.1387 ns, +0.0327 ns | `make flat-timing`, run top_regions |
| Flat insertion, skew, `clk_core` | 5.1 ns, 0.6 ns | 4.225 ns, 0.410 ns | `make flat-timing` |
| Flat insertion, skew, `clk_ring` | 5.1 ns, 0.6 ns | 2.548 ns, 0.155 ns | `make flat-timing` |
| Lane clock-pin spread | 0.08 ns share | `clk_core` 0.034 ns, `clk_ring` 0.060 ns | `make flat-timing` |
| Arrival spread at the lanes' port registers | 0.3 ns | 0.286 ns | `make flat-timing` |
| Hold buffers | 10% | 0.64% flat, 0.52% lane | `make hold-share hold-share-lane` |
| Channels between lanes | at most 50 um | 40.32 um | `make lane-channels` |
| Scan shift | every chain | 15 chains flat, 3 in the lane | `make scan-shift-flat scan-shift-lane` |

Figures come from the runs in `runs/runs.rst` and their records
(`runs/lane_columns.rst`, `runs/top_regions.rst`). Bold rows are misses;
every miss is in `signoff/pending`.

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
  rules; `make drc-extra` runs them on the same top GDS (over five hours),
  with the GDS's checksum before and after.
- The project's own checks, for what the sign-off command does not measure:
  `make scan-shift-lane scan-shift-flat hold-share hold-share-lane
  lane-utilization lane-channels flat-timing`, and each `*-fails` target
  shows its check failing on a bad input from `tests/cases/`.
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

- Other mutant draws (`signoff run ... --only mutants --seed N -j 4`, no
  run record): top seed 2 28 of 30 and 20 of 20, seed 3 27 of 30 and 18 of
  20; lane seeds 2 and 3 29 of 30 and 19 of 20 each. The survivors left are
  argued in the specification, Verification.
- The first single `make backend` from a clean clone (d667583, 8 threads)
  built both levels in 5,874 s, but its lane ended at -0.107 ns setup: the
  ECO split nets that are over the fanout limit only by antenna diodes.
  Commit 3d2986c holds such nets out of repair (run clean_build, builds 1
  and 2).
- The top's route stage took about three hours at f877df2 (run
  clean_build, build 3): its branches were delayed on placement estimates,
  global routing takes the long clock wires around the banks, and the hold
  repair at global route met 1,205 failing endpoints. The finished top
  carried 4.58% hold buffers against 0.83% in run top_regions, and sign-off
  at the release bars failed one electrical item there: the output of
  `u_queue/population[169]` carried 300.3 fF against 300 fF at the slow
  corner, a net that the ECO had not buffered because it was under the
  limit on the ECO's own extraction. Both are fixed in the flow since
  dc9b203 (see Release).
- The top's sign-off DRC includes KLayout's extra decks, and its latch-up
  deck runs for 4 h 44 min on one core at this die size, so a top sign-off
  takes more than five hours; see Release.

## Release

Release 1.0 is not cut. It needs one `make signoff` from a clean checkout
at the release commit, with its verdicts recorded in `runs/release_1_0.rst`,
and `signoff run --release` at each level that passes.

`make signoff SIGNOFF_RUN=release_1_0 THREADS=8` was started at f877df2 in a
fresh clone with an empty build folder, and stopped in the top's route
stage, which took three hours in a build of the same flow beside it (run
clean_build, build 3). That build's databases are the candidate's (the
flow is deterministic at 8 threads: the lane's and the top's tree databases
came out byte for byte the same in both clones). Sign-off at the release
bars on them, from a checkout of f877df2 (no run record; sign-off's lock
check reported nothing to compare in that checkout):

- `hcu_lane`: **SIGNOFF PASS**, 28 checks passed, setup +0.094429 ns, hold
  +0.054768 ns.
- `dinant_hcu`: **SIGNOFF FAIL**, 27 checks passed, setup +0.41363 ns,
  hold +0.059649 ns. Electrical fails (300.3 fF against 300 fF, see Known
  weaknesses). Levels and record fail only from how the scratch run was
  arranged: the lane's run that it read was a partial one, and no top row
  was recorded.
- Flat timing passes (setup +0.1278 ns, hold +0.0597 ns, `clk_core` skew
  0.4426 ns, port-register spread 0.2866 ns), as do the own checks.

Both flow fixes that build 3 called for are in the flow: the ECO buffers
nets within 5% of their capacitance limit as well as those over it
(fca1166, 305985b), and the top's route stage begins with a session that
balances the clock branches on global-route parasitics (dc9b203). On a
scratch build of dc9b203 the route stage's hold repair at global route
found 1 failing endpoint, against 1,205 at f877df2 (run clean_build, build
4). The pending capacitance row is closed with the ECO fix, so that
`--release` can judge it; the release run at dc9b203 decides it. The
release run must run where sign-off's lock check applies; in the scratch
clones it reported nothing to compare.
