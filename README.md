# Wheatear-MBG

Wheatear-MBG is the 16-beam chirp-spread-spectrum gateway of the satellite IoT payload chip, built in IHP SG13G2 for
135 MHz. It takes a 4x4 array's element samples, forms 16 beams in each of two channels, detects packets in every beam
with a 128-point FFT per symbol, groups the copies of one packet found in neighbouring beams, and combines them into one
stream of symbol words. The top level `wheatear_mbg` holds the head logic and two 256x32 SRAMs, and places four copies of
the hardened partition `beam_quad` (four 256x64 SRAMs each) in a row to its east.

![wheatear_mbg routed](runs/wheatear_mbg_final.png)

The assembly `wheatear_mbg` after detailed routing (run `t12`), 6.39 x 1.41 mm (4.53:1): the head at the west end, with
its two SRAMs, and the four partitions `beam_quad` east of it as their abstracts. Fill and the power grid are left out,
and the head's registers are coloured by unit: packet contexts blue, combining lanes orange, crossbar green,
association red, weight fetch purple, symbol FIFO brown, element ports and calibration pink, registers and snapshots
cyan, stations olive. The partition alone (run `q20`, 1.11 x 1.38 mm) is in
[runs/beam_quad_final.png](runs/beam_quad_final.png), coloured the same way (dechirp blue, FFT orange, peak search
green, trackers red, bin buffer purple, edge registers olive).

## Targets and results

The design is **not signed off**. The partition `q20` and the top `t12` built on its routed views have each run
through `signoff` whole. The partition misses by 0.128 ns at its own-slot outputs and 0.083 ns inside, and fails the
clock-pin slew at one pin; the top misses by 0.085 ns inside the head. Flat timing of the two meets every crossing but
not the clock skew across the levels.

Figures come from commit `e47e420` for the partition (floorplan to route by the flow of `76b04a9`, which is the same for
those stages) and from the top's scratch build on the same commit's flow up to its route (details in
[runs](runs/runs.rst)). The records are [runs/q20-signoff.txt](runs/q20-signoff.txt),
[runs/t12-signoff.txt](runs/t12-signoff.txt) and [runs/own-checks.txt](runs/own-checks.txt).

| target | limit | measured | run |
|---|---|---|---|
| aspect of the assembly | about 4.5:1 | 4.53:1 (6385.92 x 1409.94 um) | `t12`, floorplan check |
| partition die area | at most 1,530,000 um2 | 1,525,838 um2 (1105.92 x 1379.70 um) | `q20`, sign-off `goals` |
| partition routing layers | Metal2 to Metal5 | met | `q20`, sign-off `routing` |
| clock, partition | 7.41 ns at slow | setup -0.083 ns (2 of 7,851 endpoints), own-slot outputs -0.128 ns (5 of 535): **missed**; hold +0.004 ns, shift and recovery met | `q20`, sign-off `slack` |
| clock, top | 7.41 ns at slow | setup -0.085 ns inside the head (2 of 30,720 endpoints): **missed**; hold +0.021 ns and every port met | `t12`, sign-off `slack` |
| slew and capacitance, partition | Liberty limits, 300 fF | 10 pins over the slew limit (worst 3.32 ns against 2.51): **missed**; none over 300 fF | `q20`, sign-off `electrical` |
| slew and capacitance, top | Liberty limits, 300 fF | met | `t12`, sign-off `electrical` |
| clock-pin slew | 150 ps at typical | partition 172.7 ps at one of 3,754 pins: **missed**; top met | `q20`, `t12`, sign-off `clocks` |
| beam samples into the slowest partition | at most 8 cycles | 8 | sign-off `bench` (RTL) and `gatesim` of `q20` |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0 | as above |
| bin-read latency, every partition | at most 6 cycles, equal | 6 | as above, and on the netlists per partition (`t12` with `q20`) |
| concurrent four-copy packets combined | at least 30 | 30 | as above |
| clock insertion across head and partitions | 5.1 ns | 4.600 ns at slow | flat timing of `t12` with `q20` |
| clock skew across head and partitions | 0.6 ns | 1.263 ns at slow, 0.619 ns at fast: **missed** | flat timing of `t12` with `q20` |
| crossings between the levels | met in all four positions | 88 of 88 crossing items met; pass-through budget met in 24 of 24 (estimate) | flat timing of `t12` with `q20` |
| static IR drop | 1.5% (18 mV) a level | partition 0.159%, top pass | `q20`, `t12`, sign-off `ir` |
| partition cells | 34,000 x 1.5 | 22,135 logic cells | `q20` synthesis |
| head cells | 110,000 | 54,958 logic cells | `t12` synthesis |
| DRC, LVS, antennas | no marker, no open or short | partition pass; top: DRC fails 16,384 Metal1 pin shapes off the 5 nm grid inside `u_quad3`'s area, LVS could not judge the partition (no passing run of its own), antennas pass | `q20`, `t12`, sign-off |
| power at the workload | (reported) | partition 42.3 mW; top 86.0 mW | `q20`, `t12`, sign-off `power` |
| mutants | 26 of 30, 14 of 20 in control | partition and top passing | `q20`, `t12`, sign-off `mutants` |

## Status

Closed in this landing: the partition routes on Metal2 to Metal5 on the taller outline (global routing keeps 70% of
Metal2 and 95% of Metal4 free, and the column adjustments, which had cut the columns' tracks, are gone); the ECO on the
routed partition sizes the drivers of slow outputs and of the worst setup paths by itself, which took the partition
from -1.113 ns on its routed database to -0.083 ns at sign-off; the recovery and hold misses of the partition are gone;
pictures of both levels without fill, with registers coloured by unit; the crossing table regenerated from flat timing
of the final runs; port budgets measured per class on sign-off's extraction.

Open, each in `signoff/pending` with its figure:

- Partition: own-slot outputs -0.108 ns (`up_out[21]`, 6 endpoints) at sign-off of `q21`. The setup, slew and
  clock-pin misses of `q20` (-0.083 ns, 10 pins, 172.7 ps) are met in `q21`.
- Top: setup -0.085 ns in a combining lane.
- Clock skew across the levels: 1.263 ns at slow. The spine of `t12` was balanced to the partition latency of `q19`
  (1.533 ns), and `q20`'s routed views give 1.690 ns; the rest is the early SRAM taps of `u_quad3`.
- Top DRC: 16,384 Metal1 pin shapes off the 5 nm grid (the report's cap), see below. Top LVS waits for a passing
  partition run.
- Runs after those sign-offs, not yet signed off (records in `runs/q-eco-sizing.rst`): `q21`, the partition's ECO
  of the next commit in two passes (buffers after 41 slow drivers with no stronger cell, the clock-gate register moved
  to a leaf buffer, setup sizing judged again on a fresh extraction with the kit's cut resistances), reads setup
  -0.149 ns and hold -0.008 ns in the flow's final report, and at sign-off (a run still going at this landing) every
  slew pin, the clock pins, register-to-register setup and hold are met, leaving the own-slot outputs at -0.108 ns
  (`up_out[21]`, 6 endpoints); `t13`, the top's ECO on `t12`'s routed database in a scratch
  build on `q20`'s views, balanced the spine on extracted wires (partition taps 3.87 to 4.03 ns, head 3.96 ns, against
  3.58 to 4.03 ns before) and sized 165 cells: setup +0.075 ns and hold +0.023 ns in the flow's final report. `t13` has no
  sign-off run yet.
- The top DRC markers are not the LEF path: the stream of `t12` placed all four partitions at the same origins with an
  absolute path. The markers lie in the kit SRAM's mirrored sub-cells inside the partition's GDS (a count over the
  flat GDS of `t12`), which the top reads as layout, most likely because no drc and lvs run of the partition passed on
  that same GDS file (the top's scratch build had its own copy); not yet confirmed by a top run. The GDS stream now takes every LEF by an
  absolute path and stops on a missing one.
- The partition's own clock spread is 0.54 ns over its registers at slow (2.008 to 2.551 ns from the clock port, `q20`
  final database), and its SRAM taps lead the mean by 0.2 ns, so the assembly skew limit of 0.6 ns can't be met by the
  spine alone: the partition tree has to be narrowed.
- The final stage now extracts the final database (commit `72a26b0`); `q20`'s views were written again with it, and flat
  timing with them has every driver annotated. `t12` itself was finished on the earlier views.
- No `runs/signoff.csv` row at either level, since no whole run passes.

The project's own checks (records in `runs/own-checks.txt`):

| check | result |
|---|---|
| scan flush, `beam_quad` (`q20`) | 4 of 4 chains flush at their length |
| scan flush, top (`t12` with `q20`) | 8 of 8 chains flush at their length |
| four-state reset (`t12` with `q20`) | 3 of 3 control outputs known after reset |
| bin-read latency and workload on the netlists (`t12` with `q20`) | 6, 6, 6, 6 cycles and every throughput figure met (9 of 9) |
| floorplan (`q20`, `t12`) | no fault, with the aspect targets |
| flat timing (`t12` with `q20`) | 111 passed, 5 failed: every crossing met in all positions, pass-through budget met in 24 of 24; setup -0.085 ns in the head; skew 1.263 ns at slow and 0.619 ns at fast |
| port budgets per class (`q20`, sign-off's extraction) | own-slot outputs -0.129 ns at slow; every other class met |

## Release 1.0

Not made. Release 1.0 needs a fresh clone, an empty build folder and one `make signoff`, whose verdicts go into this
README and `runs/`. The build of this session started from an empty build folder on a new machine, but its top was
built in a scratch folder on the partition's clock-tree views, so it is not that run. With the partition and the top
each taking about an hour and a half to GDS and sign-off taking another two, the release run did not fit after the
closure runs of this session. Nothing is signed off.

## Building

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing (this is the test command); prints `N passed, M failed` |
| `make quad-place` | `beam_quad` through synthesis, floorplan, scan stitching and global placement under `build/beam_quad` |
| `make quad-gds quad-views` | `beam_quad` on through clock tree, routing and GDS, and its LEF and Liberty views per corner |
| `make top-gds` | `wheatear_mbg` from synthesis to GDS, on the partition's routed views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the project's own checks (hours; not in CI) |
| `make scan-sim reset-sim netlist-latency` | scan flush of every chain, four-state reset check and bin-read latency on the final netlists |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with the view check |
| `make flat-timing level-stats` | flat timing of the assembly with both levels' parasitics, clock insertion and skew, utilization and channels |
| `make -f tb/bench.mk bench` | builds the testbench with Verilator and runs every run |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases` |
| `python3 -m model.selfcheck` | checks the model against numpy and every case |

`build/` is where every result goes; it is not part of the repository. A stage reruns only when the content of its inputs
changes.

The project needs the machine's EDA tools where they are installed: Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, the platform files of OpenROAD-flow-scripts
under `$FLOW_HOME`, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, SRAM, clock-gate and synchronizer wrappers), `quad` (partition), `head` (top level) |
| `tb/` | self-checking testbench and its run list |
| `model/` | bit-exact Python reference model and case generator |
| `tests/cases/` | generated stimulus and expected outputs, and the bad inputs that the checks must reject |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Tcl flow: shared procedures in `lib`, per-level setup, floorplan, power grid, placement, clock tree, routing and ECO |
| `scripts/` | stage keys, cell counts, floorplan check, GDS streaming, layout pictures, scan and reset simulation, flat timing, CI |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, bus plan, spectrum path timing, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
