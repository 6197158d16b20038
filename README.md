# Wheatear-MBG

Wheatear-MBG is the 16-beam chirp-spread-spectrum gateway of the satellite IoT payload chip, built in IHP SG13G2 for
135 MHz. It takes a 4x4 array's element samples, forms 16 beams in each of two channels, detects packets in every beam
with a 128-point FFT per symbol, groups the copies of one packet found in neighbouring beams, and combines them into one
stream of symbol words. The top level `wheatear_mbg` holds the head logic and two 256x32 SRAMs, and places four copies of
the hardened partition `beam_quad` (four 256x64 SRAMs each) in a row to its east.

![wheatear_mbg after global placement](runs/wheatear_mbg_place.png)

The assembly after global placement (run `t4` in [runs](runs/runs.rst)): the head with its symbol FIFO and association
table at the west end, and the four partitions, drawn from their abstract, to the east. The partition's own placement is
in [runs/beam_quad_place.png](runs/beam_quad_place.png).

## Targets and results

The design is **not signed off**. Only the flow up to global placement exists; clock tree, routing, GDS and the full
sign-off run come next. Every figure below names the run that gave it. The bench figures and runs `q6` and `t4` come
from the RTL and flow of commit `dee1faf`, which later commits leave unchanged; the CI run of that tree passed 11 of 11
checks in 25 minutes.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 7.41 ns at slow, 1.08 V, 125 C | WNS +0.05 ns, TNS 0 (estimate: placement wires, ideal clock) | `q6` |
| clock, top | 7.41 ns | WNS -0.16 ns, TNS -0.37 ns (estimate, on the view of the partition from `q6`) | `t4` |
| beam samples into the slowest partition | at most 8 cycles | 8.000 | bench `test=workload` on RTL, commit of this README |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0000 | bench `test=workload` on RTL |
| bin-read latency, every partition | at most 6 cycles, equal | 6, 6, 6, 6 | bench `test=workload` on RTL |
| concurrent four-copy packets combined | at least 30 | 30 | bench `test=workload` on RTL |
| bench runs | all pass | 11 of 11 (signoff `bench`: 15 of 15 items) | `make -f tb/bench.mk bench`, `signoff run --only bench` |
| partition cells | 34,000 x 1.5 | 21,679 logic cells (estimate 17,000) | `q6` synthesis |
| head cells | 32,000 x 1.5 | 54,958 logic cells: **over** (estimate 16,000) | `t4` synthesis |
| partition utilization | 52% at start | 51.9% start, 53.0% placed | `q6` |
| head utilization, die | about 55%, 5.8 x 1.25 mm | 57.3%, 7.12 x 1.27 mm (head 2.07 mm wide) | `t4` |

The bench figures come from the RTL. Mutants run in CI and catch 20 of 30 (bar 26) and 12 of 20 in control logic (bar
14), which `signoff/pending` lists; gate-level runs and coverage have not run yet. The head is far over its
size estimate because of the packet contexts (about 5,800 flops, of which 4,320 hold the pair weights), two combining
lanes with two exact products each, and three snapshot buffers in the element receiver. The specification explains why
each is needed; `signoff/pending` lists the miss.

## Status

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table with both reviews
(`doc/design_review.rst`), the reference model and its cases, the full RTL of both levels, the self-checking testbench
(11 runs, all passing on the RTL), the constraints of both levels and modes, and the flow through global placement of
both levels with the floorplan checks.

Open: clock trees, scan stitching, routing, GDS, hand-off views, flat timing, gate-level
simulation, coverage, mutants and the full sign-off run. `signoff/pending` lists every known miss with its figure.

## Building

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing (this is the test command); prints `N passed, M failed` |
| `make quad-place` | `beam_quad` through synthesis, floorplan and global placement under `build/beam_quad` |
| `make top-place` | the same for `wheatear_mbg`, on an abstract of the placed partition |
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
| `flow/` | Tcl flow: shared procedures in `lib`, per-level setup, floorplan, power grid and placement |
| `scripts/` | Python helpers: stage keys, cell counts, floorplan check, layout pictures, CI |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, spectrum path timing, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
