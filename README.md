# Wheatear-MBG

Wheatear-MBG is the 16-beam chirp-spread-spectrum gateway of the satellite IoT payload chip, built in IHP SG13G2 for
135 MHz. It takes a 4x4 array's element samples, forms 16 beams in each of two channels, detects packets in every beam
with a 128-point FFT per symbol, groups the copies of one packet found in neighbouring beams, and combines them into one
stream of symbol words. The top level `wheatear_mbg` holds the head logic and two 256x32 SRAMs, and places four copies of
the hardened partition `beam_quad` (four 256x64 SRAMs each) in a row to its east.

![wheatear_mbg routed](runs/wheatear_mbg_final.png)

The assembly `wheatear_mbg` after detailed routing (run `t10` in [runs](runs/runs.rst)): the head with its two SRAMs
(fill cells cover its logic) and the four partitions `beam_quad` east of it. The partition alone after routing (run
`q17`) is in [runs/beam_quad_final.png](runs/beam_quad_final.png).

## Targets and results

The design is **not signed off**. Both levels go from RTL to GDS, and `signoff` has run whole on the routed databases
and GDS of both: the partition `q17` and the top `t10`. RTL freeze is declared at commit `a380d97`.

Which flow made which figure: `q17` comes from the flow of commit `5d90501` in the build folder (this landing's flow).
`t10` comes from the flow of commit `8e97514`, built on the routed views of the earlier partition run `q9d` (flow of
commit `48c5913`), and its sign-off counted `q9d`'s sign-off run as the partition's; of the later commits only the
removal of idle rebuffer cells reaches the top. A clean `make` rebuilds the top on `q17`, which has not been run yet.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 7.41 ns at slow, 1.08 V, 125 C | setup -0.406 ns (111 of 7,851 endpoints), recovery -0.344 ns, own-slot outputs -0.307 ns, hold -0.196 ns at fast: **missed** | `q17`, sign-off |
| clock, top | 7.41 ns | setup -0.309 ns (7 of 30,720 endpoints, all from `sym_ready`), hold +0.012 ns: **missed** | `t10`, sign-off |
| beam samples into the slowest partition | at most 8 cycles | 8.000 | bench `test=workload` on RTL, and on the final netlists of `t9` and `q8` |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0000 | as above |
| bin-read latency, every partition | at most 6 cycles, equal | 6, 6, 6, 6 | as above |
| concurrent four-copy packets combined | at least 30 | 30 | as above |
| clock insertion, every register and SRAM | at most 5.1 ns | 4.81 ns at slow, 2.14 ns at fast | flat timing of `t10` with `q9d`, routed SPEFs |
| skew across head and partitions | at most 0.6 ns | 1.41 ns at slow, 0.53 ns at fast, from a partition's early-clocked SRAM to the latest head context registers: **missed** | as above |
| static IR drop | 1.5% (18 mV) | pass at both levels | `q17`, `t10`, sign-off |
| partition cells | 34,000 x 1.5 | 22,135 logic cells | `q9d` and `q17` synthesis (the same netlist) |
| head cells | 32,000 x 1.5 | 54,958 logic cells: **over** (estimate 16,000) | `t10` synthesis |
| partition utilization | 52% at start | 51.9% at start | `q9d`, level stats on `q8` |
| DRC, LVS, routing | no marker, no open or short | pass at both levels (top: the kit's main rules; its extra rules left out, as the release run leaves them out above 10,000 cells) | `q17`, `t10`, sign-off |
| power at the workload | (reported) | partition 42.6 mW (`q17`), assembly 253.6 mW (with `q9d`'s 42.3 mW a partition) | `q17`, `t10`, sign-off |
| bench runs | all pass | 12 of 12 on RTL; gatesim 24 of 24 at both levels | sign-off `bench`, `gatesim`, `q17`, `t10` |
| coverage | 90% of lines and branches | 100% lines, 99.9% branches (two listed exclusions) | sign-off `coverage`, top |
| mutants | 26 of 30, 14 of 20 in control | passing at both levels | sign-off `mutants`, `q17`, `t10` |

The head is far over its size estimate because of the packet contexts (about 5,800 flops, of which 4,320 hold the
pair weights), two combining lanes with two exact products each, and three snapshot buffers in the element receiver.
The specification explains why each is needed, and `signoff/pending` lists the miss.

## Status

Closed: the specification, interface and review table, the reference model and its cases, the full RTL of both levels,
the self-checking testbench (12 runs), coverage in CI, the constraints of both levels and modes, and the flow of both
levels from synthesis to GDS and hand-off views, with `make signoff` running the sign-off command and the project's
own checks on them.

RTL freeze: the RTL is frozen at commit `a380d97`. A later RTL change needs a reason from a report, a review or a
failing test. None has been made since.

Open, each in `signoff/pending` with its figure:

- Partition timing (`q17`): setup -0.406 ns, recovery -0.344 ns, own-slot outputs -0.307 ns, hold -0.196 ns at
  fast. The FFT operand path that `q9d` lost round a delay-line SRAM strip (-1.63 ns) now meets: nets that cross a
  strip get buffers beside their driver and beside the strip's end (record `q-strip-detours`). The hold miss sits
  behind a clock gate fed over a long leaf wire; the clock tree builder places its buffers as if the strips were
  not there. 16 pins over the slew limit and 6 over 300 fF remain, and 2 clock pins at 158.9 ps at typical.
- Top setup (`t10`, -0.309 ns on 7 endpoints): `sym_ready` into the symbol FIFO's fill count, whose ungated
  registers are clocked 0.44 ns ahead of the mean arrival that the port budget counts from.
- Top levels: the partition has no passing whole run; `t10` holds `q9d`.
- Skew across the levels (1.41 ns at slow in the flat timing of `t10` with `q9d`).
- The head is over its size ceiling (54,958 logic cells against 48,000).
- No `runs/signoff.csv` row at either level, since no whole run passes.

The project's own checks (records in `runs/own-checks.txt`; scan, reset and latency on the final netlists of `t9` and
`q8`, which have not been run again on `t10` and `q17`):

| check | result |
|---|---|
| scan flush, `beam_quad` | 4 of 4 chains flush at their length |
| scan flush, top | 8 of 8 chains flush at their length |
| four-state reset | 3 of 3 control outputs known after reset |
| bin-read latency on the netlist | 6, 6, 6, 6 cycles and every throughput figure met (9 of 9) |
| utilization and channels | partition 51.91% at start (limit 52%), four channels of 19.68 um (limit 20) |
| flat timing (`t10` with `q9d`) | 113 passed, 3 failed: every crossing between the head and each partition position met at both corners and in both modes, no SPEF message; setup -1.632 ns inside `u_quad0` (`q9d`'s strip detour); skew 1.413 ns at slow in both modes |

## Building

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing (this is the test command); prints `N passed, M failed` |
| `make quad-place` | `beam_quad` through synthesis, floorplan, scan stitching and global placement under `build/beam_quad` |
| `make quad-gds quad-views` | `beam_quad` on through clock tree, routing and GDS, and its LEF and Liberty views per corner |
| `make top-gds` | `wheatear_mbg` from synthesis to GDS, on the partition's routed views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the project's own checks (hours; not in CI) |
| `make scan-sim reset-sim netlist-latency` | scan flush of every chain, four-state reset check and bin-read latency on the final netlists |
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
| `doc/` | specification, interface, floorplan, spectrum path timing, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
