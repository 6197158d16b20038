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
cyan, stations olive. The partition alone (run `q29`, 1.11 x 1.38 mm) is in
[runs/beam_quad_final.png](runs/beam_quad_final.png), coloured the same way (dechirp blue, FFT orange, peak search
green, trackers red, bin buffer purple, edge registers olive).

## Targets and results

**Both levels give `SIGNOFF PASS`**, and each run is recorded with `--record` in [runs/signoff.csv](runs/signoff.csv).
The partition `beam_quad` passed in run `q29` (29 checks) and the top `wheatear_mbg` in run `t14` on `q29`'s partition
(30 checks, `levels` among them). The design is still **not signed off**, because the project's flat timing misses the
clock skew across the head and all partitions (0.933 ns at slow against 0.6 ns), which sign-off does not measure across
the levels. The own-slot port registers also spread 0.341 ns against the port budgets' 0.3 ns. Both items stand in
`signoff/pending`. We count the design as signed off only when one `make signoff` from a clean checkout passes at
every level together with the project's own checks, and that release run has not been made yet (section Release 1.0).

The partition figures come from commit `e3188df`: the ECO, final stage, GDS and views on the routed database of `q20`,
whose floorplan to route is the flow of `76b04a9` (the content of those stages is unchanged since). The top is `t12`'s
routed database with the ECO and final stage of `7ab1da0` in a scratch build, streamed with `q29`'s GDS; its layout
was not rebuilt, since the partition's abstract is unchanged. The partition was signed off at `e3188df`, the top at
`62794cb`; the commits after `e3188df` change no flow file. Details are in [runs](runs/runs.rst), records in
[runs/q29-signoff.txt](runs/q29-signoff.txt), [runs/t14-q29-signoff.txt](runs/t14-q29-signoff.txt),
[runs/q-eco-ports.rst](runs/q-eco-ports.rst), [runs/q-eco-sizing.rst](runs/q-eco-sizing.rst),
[runs/q-clock-skew.rst](runs/q-clock-skew.rst) and [runs/own-checks.txt](runs/own-checks.txt).

| target | limit | measured | run |
|---|---|---|---|
| aspect of the assembly | about 4.5:1 | 4.53:1 (6385.92 x 1409.94 um) | `t12`, floorplan check |
| partition die area | at most 1,530,000 um2 | 1,525,838 um2 (1105.92 x 1379.70 um) | `q29`, sign-off `goals` |
| partition routing layers | Metal2 to Metal5 | met | `q29`, sign-off `routing` |
| clock, partition | 7.41 ns at slow | setup +0.022 ns (own-slot input), outputs +0.027 ns, hold +0.007 ns at fast | `q29`, sign-off `slack` |
| clock, top | 7.41 ns at slow | setup +0.096 ns (`sym_ready`), hold +0.022 ns at fast, every port met | `t14` on `q29`, sign-off `slack` |
| slew and capacitance | Liberty limits, 300 fF | met at both levels (partition worst 0.363 ns at an SRAM address against 0.595 ns); port buffers met | `q29`, `t14`, sign-off `electrical` |
| clock-pin slew | 150 ps at typical | partition 80.0 ps, top 75.2 ps | `q29`, `t14`, sign-off `clocks` |
| beam samples into the slowest partition | at most 8 cycles | 8 | sign-off `bench` and `gatesim` of `q29` and `t14` |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0 | as above |
| bin-read latency, every partition | at most 6 cycles, equal | 6 | as above, and on the netlists per partition (`t14` with `q29`) |
| concurrent four-copy packets combined | at least 30 | 30 | as above |
| clock insertion across head and partitions | 5.1 ns | 4.597 ns at slow | flat timing of `t14` with `q29` |
| clock skew across head and partitions | 0.6 ns | 0.933 ns at slow: **missed**; 0.493 ns at fast | flat timing of `t14` with `q29` |
| crossings between the levels | met in all four positions | every crossing met, hold too; pass-through budget met in 24 of 24 (estimate) | flat timing of `t14` with `q29` |
| static IR drop | 1.5% (18 mV) a level | partition 0.158%, top 0.141% | `q29`, `t14`, sign-off `ir` |
| partition cells | 34,000 x 1.5 | 22,135 logic cells | `q29` synthesis |
| head cells | 110,000 | 54,967 logic cells at synthesis; 54,958 in sign-off `size`, buffers and ties aside | `t14`, sign-off `size` |
| DRC, LVS, antennas | no marker, no open or short | pass at both levels | `q29`, `t14`, sign-off |
| power at the workload | (reported) | partition 42.35 mW; assembly 255.4 mW | `q29`, `t14`, sign-off `power` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 at both levels | `q29`, `t14`, sign-off `mutants` |

## Status

Closed in this landing (records in [runs/q-eco-ports.rst](runs/q-eco-ports.rst), section Run `q29`):

- Partition hold at fast: met (+0.007 ns in `q29`; -0.009 ns in `q28`). The ECO now swaps a buffer that drives a hold
  endpoint alone for a weaker buffer or a delay cell of no greater width, in its place, before it tries a pad. The
  own-slot input buffers stand at their pins and needed no room. The hold margin is 0.025 ns, and a third pass judges
  the second pass's reroute.
- The ECO's timing now agrees with sign-off's on the ports. The port budgets count from the register nearest the mean
  clock arrival, which the SDC picks when it is read. The flow read the SDC before the parasitics, so it picked a
  register 0.022 ns earlier at fast than sign-off did. It then read own-slot input hold 0.022 ns worse and setup
  0.038 ns better than sign-off. The ECO, the final stage and the views now read the SDC again after the parasitics. On
  `q28`'s database the ECO's figures then lie within 0.001 ns of sign-off's.
- Partition slew: met. The SRAM address pads stand at their pins (worst SRAM pin 0.363 ns against 0.595 ns).
- `SIGNOFF PASS` at both levels, with their rows in `runs/signoff.csv`. The top's `levels` check passes on `q29`'s run.
- Flat timing hold inside `u_quad0` (-0.002 ns with `q28`): met with `q29`.

Open, each in `signoff/pending` with its figure:

- Clock skew across the levels, 0.933 ns at slow (flat timing of `t14` with `q29`; 0.973 ns with `q28`). The partition's
  ungated register tree is 12 levels deep and ends 0.13 ns later on the mean than the gated branches. One SRAM tap
  comes 0.44 ns ahead, and the head alone spreads 0.58 ns ([runs/q-clock-skew.rst](runs/q-clock-skew.rst)). Both
  levels' trees must be rebuilt, from the partition's clock tree stage on. No such run has been made.
- Own-slot port registers arrive 0.341 ns apart at slow against the port budgets' 0.3 ns (`q29`; 0.380 ns in `q28`).
  The cause: the ECO clocks late output registers from earlier buffers (`up_out[28]_reg` at 1.805 ns against a mean of
  2.074 ns). Sign-off's `port_skew` (limit 0.5 ns) passes at 0.288 ns.
- The partition's slow timing model reads own-slot input setup at its pins 0.194 to 0.283 ns more optimistic than
  flat timing, in all four positions; hold and the up crossings agree within 0.09 ns. The model's input constraints
  are scalars, written with no input slew, since the views carry no port drivers. A probe on `q29` shows the own-slot
  input path slowing by 0.19 ns as the slew at `dn_in[3]` goes from 0 to 0.6 ns. The top's sign-off times these
  crossings through the models, so flat timing judges them (all met, the worst down
  crossing at slow by 2.09 ns). The hand-off was built with `make handoff-files` from the build folder as it stands:
  `make handoff` rebuilds the top by the flow, and the top `t14` in this build folder is a scratch build that the flow did not make.
- Release 1.0 (below).

The project's own checks (records in `runs/own-checks.txt`):

| check | result |
|---|---|
| scan flush, `beam_quad` (`q29`) | 4 of 4 chains flush at their length |
| scan flush, top (`t14` with `q29`) | 8 of 8 chains flush at their length |
| four-state reset (`t14` with `q29`) | every control output known after reset (3 of 3) |
| bin-read latency and workload on the netlists (`t14` with `q29`) | 6, 6, 6, 6 cycles and every throughput figure met (9 of 9) |
| level statistics (`t14` with `q29`) | starting utilization 51.99%, four partitions placed, channels 19.68 um |
| floorplan (`q20`, `t12`) | no fault, with the aspect targets |
| flat timing (`t14` with `q29`) | 114 passed, 2 failed: every crossing met in all positions, hold met everywhere, pass-through budget met in 24 of 24; skew 0.933 ns at slow in both modes |
| port budgets (`q29`, sign-off extraction) | 86 met, 2 missed: the port-register spread at slow in both modes |
| hand-off views (`make handoff-files` on `q29` and `t14`; `runs/handoff-check.txt`) | 43 passed, 1 failed: the partition's slow timing model reads own-slot input setup 0.194 to 0.283 ns more optimistic than flat timing (tolerance 0.15 ns); every other view check passes |

## Release 1.0

Not made. Release 1.0 needs a fresh clone, an empty build folder and one `make signoff`, whose verdicts go into this
README and `runs/`. The whole run takes about nine hours, more than a session, so it is made in parts, and each later
part starts only the stages whose input content changed (stage keys).

The release build so far, in a fresh clone with its own empty build folder, at 8 threads:

- The partition's synthesis to detailed route was made at commit `630ac43`. The content of those stages is unchanged
  since.
- The clone was then moved to `e3188df`. The partition's ECO, final stage, GDS and views were rebuilt there. Its final
  DEF and slow timing view are byte-identical to `q29`'s.
- The top then started from synthesis, on the flow of `e3188df`. At this landing it had finished detailed routing
  (no violation left after two antenna rounds) and its ECO had begun. The stop of this session ends that ECO, and
  the next part starts from it.

Nothing of the release is signed off yet. Its top is a new build of the top flow, not `t14`, so its figures may differ
from those above.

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
