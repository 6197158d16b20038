# Wheatear-MBG

Wheatear-MBG is the 16-beam chirp-spread-spectrum gateway of the satellite IoT payload chip, built in IHP SG13G2 for
135 MHz. It takes a 4x4 array's element samples, forms 16 beams in each of two channels, detects packets in every beam
with a 128-point FFT per symbol, groups the copies of one packet found in neighbouring beams, and combines them into one
stream of symbol words. The top level `wheatear_mbg` holds the head logic and two 256x32 SRAMs, and places four copies of
the hardened partition `beam_quad` (four 256x64 SRAMs each) in a row to its east.

![wheatear_mbg routed](runs/wheatear_mbg_final.png)

The assembly `wheatear_mbg` after detailed routing and its ECO (run `t14`), 6.39 x 1.41 mm (4.53:1): the head at the west end, with
its two SRAMs, and the four partitions `beam_quad` east of it as their abstracts. Fill and the power grid are left out,
and the head's registers are coloured by unit: packet contexts blue, combining lanes orange, crossbar green,
association red, weight fetch purple, symbol FIFO brown, element ports and calibration pink, registers and snapshots
cyan, stations olive. The partition alone (run `q28`, 1.11 x 1.38 mm) is in
[runs/beam_quad_final.png](runs/beam_quad_final.png), coloured the same way (dechirp blue, FFT orange, peak search
green, trackers red, bin buffer purple, edge registers olive).

## Targets and results

The design is **not signed off**. The partition's latest run `q28` meets setup at sign-off everywhere for the first
time, own-slot and pass-through outputs included, and fails on two classes only: hold at fast on six own-slot inputs
(-0.009 ns) and the slew of two SRAM address pins (0.941 ns against 0.595 ns), both behind the ECO's hold pads. Its
DRC, LVS and the other groups are given in its record. The top `t14`, signed off on the earlier partition `q24`, gives
`SIGNOFF OPEN` with 29 checks passed, DRC and LVS among them: only `levels` (the partition has no passing run) and
`record` are open. Flat timing of the two meets every crossing but not the clock skew at slow.

The partition figures come from commit `e534ce8` (ECO, final stage, GDS and views on the routed database of `q20`, whose
floorplan to route is the flow of `76b04a9`). The top is `t12`'s routed database with the ECO and final stage of
`7ab1da0` in a scratch build, streamed with `q24`'s GDS. Details are in [runs](runs/runs.rst), records in
[runs/q-eco-ports.rst](runs/q-eco-ports.rst), [runs/q28-signoff.txt](runs/q28-signoff.txt),
[runs/q-eco-sizing.rst](runs/q-eco-sizing.rst), [runs/t14-signoff.txt](runs/t14-signoff.txt),
[runs/q-clock-skew.rst](runs/q-clock-skew.rst) and [runs/own-checks.txt](runs/own-checks.txt).

| target | limit | measured | run |
|---|---|---|---|
| aspect of the assembly | about 4.5:1 | 4.53:1 (6385.92 x 1409.94 um) | `t12`, floorplan check |
| partition die area | at most 1,530,000 um2 | 1,525,838 um2 (1105.92 x 1379.70 um) | `q28`, sign-off `goals` |
| partition routing layers | Metal2 to Metal5 | met | `q28`, sign-off `routing` |
| clock, partition | 7.41 ns at slow | setup met in every class, own-slot and pass-through outputs included; hold -0.009 ns at fast on 6 own-slot inputs (of 7,850 endpoints): **missed** | `q28`, sign-off `slack` |
| clock, top | 7.41 ns at slow | setup +0.096 ns, hold +0.022 ns, every port met (39 of 39 items) | `t14`, sign-off `slack` |
| slew and capacitance, partition | Liberty limits, 300 fF | two SRAM address pins at 0.941 and 0.701 ns against 0.595 ns at slow: **missed**; capacitance and port buffers met | `q28`, sign-off `electrical` |
| slew and capacitance, top | Liberty limits, 300 fF | met | `t14`, sign-off `electrical` |
| clock-pin slew | 150 ps at typical | partition 83.7 ps, top 75.2 ps | `q28`, `t14`, sign-off `clocks` |
| beam samples into the slowest partition | at most 8 cycles | 8 | sign-off `bench` and `gatesim` of `q28` |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0 | as above |
| bin-read latency, every partition | at most 6 cycles, equal | 6 | as above, and on the netlists per partition (`t14` with `q28`) |
| concurrent four-copy packets combined | at least 30 | 30 | as above |
| clock insertion across head and partitions | 5.1 ns | 4.631 ns at slow | flat timing of `t14` with `q28` |
| clock skew across head and partitions | 0.6 ns | 0.973 ns at slow: **missed**; 0.515 ns at fast | flat timing of `t14` with `q28` |
| crossings between the levels | met in all four positions | every crossing met; pass-through budget met in 24 of 24 (estimate) | flat timing of `t14` with `q28` |
| static IR drop | 1.5% (18 mV) a level | partition 0.158%, top 0.141% | `q28`, `t14`, sign-off `ir` |
| partition cells | 34,000 x 1.5 | 22,135 logic cells | `q28` synthesis |
| head cells | 110,000 | 54,967 logic cells; 141,674 in the assembly | `t14`, sign-off `size` |
| DRC, LVS, antennas | no marker, no open or short | pass at both levels | `q28`, `t14`, sign-off |
| power at the workload | (reported) | partition 42.4 mW; assembly 255.5 mW | `q28`, `t14`, sign-off `power` |
| mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 16 of 20; top passing | `q28`, `t14`, sign-off `mutants` |

## Status

Closed in this landing (records in [runs/q-eco-ports.rst](runs/q-eco-ports.rst)):

- Partition own-slot outputs: met at sign-off (`q28`; -0.087 ns in `q24`). The output buffers stood up to 220 um from
  their registers and pins. The ECO now moves each one, worst output first, beside its register or between it and the
  pin, and where the rows are full it trades places with a logic cell that has over 1 ns of slack. The register to
  buffer to pin wire fell from 211 to 147 um on average on `q24`'s database (`up_out[35]`: 297 to 128 um in `q28`).
  Removing the buffers (`q26`) met the outputs too, but fails sign-off's `port_buffers`, which wants a buffer between
  each port and its logic.
- Pass-through outputs: met (`q28`; -0.031 ns in `q26`). A sized cell may now move up to a tenth of the net that it
  drives, so the input buffers that drive 1,050 um across the partition found room for a stronger cell.
- Register outputs over 300 fF: met (`q26`, `q28`). The ECO buffers a weak driver, a register too, whose net holds over
  0.27 pF.
- Partition setup: met in every class at sign-off for the first time (`q28`).

Open, each in `signoff/pending` with its figure:

- Partition hold at fast: -0.009 ns on 6 own-slot inputs (`q28`). The ECO pads an endpoint with a delay cell only
  beside its register, and 21 own-slot inputs had no room there. Next: weaken the input buffer in its place.
- Partition slew on two SRAM address pins, 0.941 ns at slow against 0.595 ns (`q28`), behind hold pads that the ECO had
  placed at the SRAM's origin. The ECO now places pads at the pin and keeps none over 0.42 ns of slew; this is
  committed but not yet run in a layout run.
- Clock skew across the levels, 0.973 ns at slow (flat timing of `t14` with `q28`; 0.945 ns with `q24`). The partition's ungated register
  tree is 12 levels deep and ends 0.13 ns later on the mean than the gated branches, an SRAM tap comes 0.44 ns ahead, and
  the head alone spreads 0.58 ns ([runs/q-clock-skew.rst](runs/q-clock-skew.rst)). Both levels' trees must be rebuilt.
- Flat timing of `t14` with `q28` misses hold by 0.002 ns at fast inside `u_quad0`, on the scan path from
  `up_out[50]_reg` to `up_out[51]_reg`, which the partition's own sign-off meets. The ECO had moved `up_out[50]_reg` to an
  earlier clock buffer with 0.068 ns of hold judged on the flow's extraction.
- Own-slot port registers arrive 0.380 ns apart at slow against the port budgets' 0.3 ns (`q28`; 0.361 ns in `q24`),
  since the ECO clocks late output registers from earlier buffers. Sign-off's `port_skew` (0.5 ns) passes at 0.289 ns.
- Top `levels`: open until the partition passes. The top was not signed off again on `q28`.
- No `runs/signoff.csv` row at either level.

The project's own checks (records in `runs/own-checks.txt`):

| check | result |
|---|---|
| scan flush, `beam_quad` (`q28`) | 4 of 4 chains flush at their length |
| scan flush, top (`t14` with `q28`) | 8 of 8 chains flush at their length |
| four-state reset (`t14` with `q28`) | every control output known after reset |
| bin-read latency and workload on the netlists (`t14` with `q28`) | 6, 6, 6, 6 cycles and every throughput figure met (9 of 9) |
| level statistics (`t14` with `q28`) | starting utilization 51.99%, four partitions placed, channels 19.68 um |
| floorplan (`q20`, `t12`) | no fault, with the aspect targets |
| flat timing (`t14` with `q28`) | 112 passed, 4 failed: every crossing met in all positions, pass-through budget met in 24 of 24; skew 0.973 ns at slow in both modes; hold -0.002 ns at fast inside `u_quad0` (`up_out[50]_reg` to `up_out[51]_reg/SCD`, a scan path that the partition alone meets) |

## Release 1.0

Not made. Release 1.0 needs a fresh clone, an empty build folder and one `make signoff`, whose verdicts go into this
README and `runs/`. A release run was started on a fresh clone of `630ac43` with an empty build folder: it took the
partition from synthesis through detailed routing in about 1 h 50 min and was stopped at the partition's ECO, to give
its cores to `q28`. The partition's ECO takes about 1.5 hours, the top's flow about five more and the two sign-off runs
another 1.5, so one run does not fit in a session beside the closure runs. Nothing is signed off.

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
