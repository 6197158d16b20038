# Wheatear-MBG

Wheatear-MBG is the 16-beam chirp-spread-spectrum gateway of the satellite IoT payload chip, built in IHP SG13G2 for
135 MHz. It takes a 4x4 array's element samples, forms 16 beams in each of two channels, detects packets in every beam
with a 128-point FFT per symbol, groups the copies of one packet found in neighbouring beams, and combines them into one
stream of symbol words. The top level `wheatear_mbg` holds the head logic and two 256x32 SRAMs, and places four copies of
the hardened partition `beam_quad` (four 256x64 SRAMs each) in a row to its east.

![wheatear_mbg routed](runs/wheatear_mbg_final.png)

The assembly `wheatear_mbg` after detailed routing (run `t11`): the head with its two SRAMs at the west end (fill cells
still cover its logic in this picture) and the four partitions `beam_quad` east of it, 6.39 x 1.41 mm (4.53:1). The
partition alone after routing (run `q19`, 1.11 x 1.38 mm) is in [runs/beam_quad_final.png](runs/beam_quad_final.png).

## Targets and results

The design is **not signed off**. The partition now stands taller than wide, so that the assembly is about 4.5:1 as
the requirements ask. On that outline the partition `q19` has run through `signoff` whole; the top `t11` has been built
to GDS on it, but its sign-off has not run. Figures come from the commit that carries this README unless a row says
otherwise; `q19` was built by the flow of commits `a82d240` (to detailed route) and `17ade94` (ECO to GDS), and `t11` by
that of `a82d240` on `q19`'s clock-tree views (details in [runs](runs/runs.rst)).

| target | limit | measured | run |
|---|---|---|---|
| aspect of the assembly | about 4.5:1 | 4.53:1 (6385.92 x 1409.94 um) | `t11`, floorplan check |
| partition die area | at most 1,530,000 um2 | 1,525,838 um2 (1105.92 x 1379.70 um) | `q19`, sign-off `goals` |
| partition routing layers | Metal2 to Metal5 | 362 nets on TopMetal1: **missed** (on Metal2 to Metal5 the outline did not route) | `q19`, sign-off `routing` |
| clock, partition | 7.41 ns at slow | setup -0.376 ns (39 of 7,851 endpoints), own-slot outputs -0.232 ns, shift -0.307 ns, hold -0.003 ns at fast, recovery met: **missed** | `q19`, sign-off |
| clock, top | 7.41 ns | setup +0.020 ns, hold +0.019 ns in the flow's final report (estimate, not sign-off); the last sign-off, `t10` on the square outline, missed by 0.309 ns | `t11`, flow |
| slew and capacitance, partition | Liberty limits, 300 fF | 16 pins over the slew limit (worst 3.19 ns against 2.51); none over 300 fF | `q19`, sign-off |
| clock-pin slew, partition | 150 ps at typical | met | `q19`, sign-off `clocks` |
| beam samples into the slowest partition | at most 8 cycles | 8 | sign-off `bench` (RTL) and `gatesim` of `q19` |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0 | as above |
| bin-read latency, every partition | at most 6 cycles, equal | 6 | as above; on the netlists per partition last on `t9` and `q8` |
| concurrent four-copy packets combined | at least 30 | 30 | as above |
| clock insertion and skew across head and partitions | 5.1 ns, 0.6 ns | not measured on `t11` with `q19`; last 4.81 ns and 1.41 ns at slow: **missed** | flat timing of `t10` with `q9d` |
| static IR drop | 1.5% (18 mV) a level | pass | `q19`, sign-off |
| partition cells | 34,000 x 1.5 | 22,135 logic cells | `q19` synthesis |
| head cells | 110,000 | 54,958 logic cells | `t11` synthesis |
| DRC, LVS, antennas | no marker, no open or short | pass | `q19`, sign-off; the top's last on `t10` |
| power at the workload | (reported) | partition 41.8 mW | `q19`, sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition passing (score in the sign-off run); new tests killed 5 survivors in a scratch run (29 of 30 and 16 of 20 at both levels) | `q19`, sign-off `mutants` |

## Status

Closed in this landing: the taller partition outline and the aspect check (review, third part, in the design review
document); the reset tree of the partition (recovery now met); SRAM clock taps trimmed to their lead and clock-pin
slew met; the spine balanced to the partition's mean latency on placement wires and again on the global routes; the
bus plan, integration notes and `make handoff` with a view check; better tests for surviving mutants.

Open, each in `signoff/pending` with its figure:

- The taller partition routes only with TopMetal1 across its SRAM strips, which the locked top layer (Metal5) does not
  allow. The next attempts are a less tall outline within 4.3 to 4.7:1 at the top, or moving the slot stack to band M as
  review finding T1 proposed.
- Partition setup, own-slot outputs, shift and slew misses (`q19`), and a 3 ps hold miss at fast.
- Top sign-off on `t11`, flat timing across the levels (clock skew), and the own checks on the final netlists.
- The top picture should show the head's cells without fill.
- No `runs/signoff.csv` row at either level, since no whole run passes.

The project's own checks (records in `runs/own-checks.txt`): the scan flush of `q19`'s netlist passed 4 of 4 chains;
the top's scan flush, the four-state reset check, the bin-read latency on the netlists and flat timing last ran on
`t9`/`q8` and `t10`/`q9d`.

| check | result |
|---|---|
| scan flush, `beam_quad` (`q19`) | 4 of 4 chains flush at their length |
| scan flush, top (`t9`) | 8 of 8 chains flush at their length |
| four-state reset (`t9`, `q8`) | 3 of 3 control outputs known after reset |
| bin-read latency on the netlist (`t9`, `q8`) | 6, 6, 6, 6 cycles and every throughput figure met (9 of 9) |
| floorplan (`q19`, `t11`) | no fault, with the aspect targets |
| flat timing (`t10` with `q9d`) | 113 passed, 3 failed: every crossing met; setup -1.632 ns inside `u_quad0`; skew 1.413 ns at slow |

## Release 1.0

Not yet made. Release 1.0 needs a fresh clone, an empty build folder and one `make signoff`, whose verdicts go into this
README and `runs/`. That run takes longer than was left in this session after `q19`'s sign-off, so the release is open,
together with the items above. Nothing is signed off.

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
