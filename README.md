# Dinant-HCU

Dinant-HCU is the Hermite corrector and block-timestep unit of an N-body
integrator chip, in IHP SG13G2 at 100 MHz. Four copies of the hardened lane
`hcu_lane` correct particle records and choose each particle's next
power-of-two step, and the top level `dinant_hcu` keeps the time-bin queue
in 16 SRAM banks and issues the indices of each block step.

The design is **not signed off**. Both levels are routed and streamed to
GDS by make. The lane's sign-off run passes DRC, LVS, equivalence, gate-level
simulation, IR drop and 21 other checks, and fails setup timing by 2.88 ns
and the electrical limits on the same nets. The top's sign-off run passes
23 checks and misses setup by 1.11 ns on 9 endpoints; its open items, and
those of the project's own checks, are in `signoff/pending`.

![dinant_hcu routed: four lanes along the north edge, two rows of eight banks](doc/images/dinant_hcu_routed.png)

![hcu_lane routed](doc/images/hcu_lane_routed.png)

The pictures are the routed GDS of each level (run top_backend and run
lane_closure), drawn by `flow/scripts/layout_picture.py` (`make top-picture
lane-picture`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane latency | 40 cycles | 37 | sign-off bench, `test=workload` |
| Lane interval | 12 cycles | 12 | sign-off bench |
| Particle interval | 3.0 cycles | 2.994 | sign-off bench, top |
| Issue interval | 1.0 cycle | 1.0 | sign-off bench, top |
| Mutants | bar 26 of 30 | lane 28, top 26 | sign-off mutants |
| Coverage | 90% lines and branches | lane 98.7% / 98.3%, top 98.5% / 97.7% | sign-off coverage |
| Cells | about 84,000 | 168,812 at synthesis | first_synthesis |
| Lane setup, slow corner | 0 ns | **-2.875 ns**, 953 endpoints | lane sign-off, run lane_closure |
| Lane hold, fast corner | 0 ns | +0.030 ns | lane sign-off |
| Lane clock latency (published), skew | 2.4 ns, 0.35 ns | 2.10 ns, 0.31 ns | lane sign-off |
| Lane port skew | 0.2 ns | 0.129 ns | lane sign-off |
| Lane utilization | 62% | 61.6% | lane sign-off, `make lane-utilization` |
| Lane IR drop | 1.5% | 0.113% | lane sign-off |
| Lane DRC, LVS | clean | 0 violations, LVS match | lane sign-off |
| Top setup, hold | 0 ns | **-1.11 ns** (9 endpoints), **-0.023 ns** (one scan path) | top sign-off, run top_backend |
| Clock skew, insertion across both levels | 0.6 ns, 5.1 ns | **0.855 ns**, 3.997 ns | `make flat-timing`, run top_backend |
| Arrival spread at the lanes' port registers | 0.3 ns | 0.152 ns | `make flat-timing` |
| Lane pins spread | 0.1 ns | clk_core 0.027 ns, **clk_ring 0.163 ns** | `make flat-timing` |
| Hold buffers | 10% | 0.99% flat, lane 0.43% | `make hold-share` |
| Channels between lanes | 50 um | 40.32 um | floorplan |
| Scan shift | every chain | 15 chains pass, flat | `make scan-shift-flat` |
| Top IR drop, DRC, LVS | 1.5%, clean | IR pass; **DRC unfinished, LVS waits for a clean lane** | top sign-off |
| Flat setup, hold | 0 ns | **-2.014 ns** (lane paths), 0.000 ns | `make flat-timing` |

Figures come from the runs in `runs/runs.rst` and its records. Bold rows
are misses; every miss is in `signoff/pending`.

## Tools and use

The project needs the installed sign-off command `signoff`, which is its
sign-off; only `SIGNOFF PASS` is signed off. It also needs OpenROAD, Yosys
with read_slang, Verilator, Icarus, KLayout with its Python module, rumur
(Debian package), tclsh with tcllib and Python 3.

- The test command is `make ci`, which runs `.ci/run`: model checks, the
  four-state reset check, sign-off of the sources with mutants and coverage
  at both levels, the lane through placement with its early sign-off and
  floorplan checks, and the top's netlist with its early sign-off.
- `make backend` builds both levels to GDS, the pictures and the hand-off
  folder (`make handoff`: GDS, final netlists, SPEF and SDC of both levels,
  and the lane's LEF and Liberty at each corner). The top takes the lane's
  views from `LANE_VIEWS_FROM` (default `6_final`, the routed lane).
- `make signoff` runs `make backend`, the sign-off command on both levels
  and the project's own checks. It takes hours and runs outside CI.
- The project's own checks, for what the sign-off command does not measure:
  `make scan-shift-lane scan-shift-flat hold-share hold-share-lane
  lane-utilization lane-channels flat-timing`, and each `*-fails` target
  shows its check failing on a bad input from `tests/cases/`.
- `make model` runs the Murphi models.

Documents are in `doc/`: the specification, the interface, the design
review, the queue models and the integration notes. Run records are in
`runs/`.

## RTL state

The RTL is not frozen. The reports of this pass call for changes between
the lane's record buffer and output buffer (run lane_closure), so freeze is
declared after that change.
