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
cyan, stations olive. The partition alone (run `q24`, 1.11 x 1.38 mm) is in
[runs/beam_quad_final.png](runs/beam_quad_final.png), coloured the same way (dechirp blue, FFT orange, peak search
green, trackers red, bin buffer purple, edge registers olive).

## Targets and results

The design is **not signed off**. The partition's latest run `q24` fails sign-off on six own-slot outputs
(-0.087 ns), one input hold (-0.008 ns) and two register outputs over 300 fF. Its DRC, LVS, clocks, mutants and every
other group pass. The top `t14` on that partition gives `SIGNOFF OPEN` with 29 checks passed, DRC and LVS among them:
only `levels` (the partition has no passing run) and `record` are open. Flat timing of the two meets every crossing but
not the clock skew at slow.

The partition figures come from commit `f5f2bcf` (ECO, final stage, GDS and views on the routed database of `q20`, whose
floorplan to route is the flow of `76b04a9`). The top is `t12`'s routed database with the ECO and final stage of
`7ab1da0` in a scratch build, streamed with `q24`'s GDS. Details are in [runs](runs/runs.rst), records in
[runs/q-eco-sizing.rst](runs/q-eco-sizing.rst), [runs/q24-signoff.txt](runs/q24-signoff.txt),
[runs/t14-signoff.txt](runs/t14-signoff.txt) and
[runs/own-checks.txt](runs/own-checks.txt).

| target | limit | measured | run |
|---|---|---|---|
| aspect of the assembly | about 4.5:1 | 4.53:1 (6385.92 x 1409.94 um) | `t12`, floorplan check |
| partition die area | at most 1,530,000 um2 | 1,525,838 um2 (1105.92 x 1379.70 um) | `q24`, sign-off `goals` |
| partition routing layers | Metal2 to Metal5 | met | `q24`, sign-off `routing` |
| clock, partition | 7.41 ns at slow | own-slot outputs -0.087 ns (6 of 535 endpoints), input hold -0.008 ns at fast (7 of 7,850): **missed**; register setup, shift and recovery met | `q24`, sign-off `slack` |
| clock, top | 7.41 ns at slow | setup +0.096 ns, hold +0.022 ns, every port met (39 of 39 items) | `t14`, sign-off `slack` |
| slew and capacitance, partition | Liberty limits, 300 fF | 2 register outputs at 347 fF: **missed**; every slew pin met | `q24`, sign-off `electrical` |
| slew and capacitance, top | Liberty limits, 300 fF | met | `t14`, sign-off `electrical` |
| clock-pin slew | 150 ps at typical | partition 90.2 ps, top 75.2 ps | `q24`, `t14`, sign-off `clocks` |
| beam samples into the slowest partition | at most 8 cycles | 8 | sign-off `bench` and `gatesim` of `q24` |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0 | as above |
| bin-read latency, every partition | at most 6 cycles, equal | 6 | as above, and on the netlists per partition (`t14` with `q24`) |
| concurrent four-copy packets combined | at least 30 | 30 | as above |
| clock insertion across head and partitions | 5.1 ns | 4.621 ns at slow | flat timing of `t14` with `q24` |
| clock skew across head and partitions | 0.6 ns | 0.945 ns at slow: **missed**; 0.516 ns at fast | flat timing of `t14` with `q24` |
| crossings between the levels | met in all four positions | every crossing met; pass-through budget met in 24 of 24 (estimate) | flat timing of `t14` with `q24` |
| static IR drop | 1.5% (18 mV) a level | partition 0.158%, top 0.141% | `q24`, `t14`, sign-off `ir` |
| partition cells | 34,000 x 1.5 | 22,135 logic cells | `q24` synthesis |
| head cells | 110,000 | 54,967 logic cells; 141,674 in the assembly | `t14`, sign-off `size` |
| DRC, LVS, antennas | no marker, no open or short | pass at both levels | `q24`, `t14`, sign-off |
| power at the workload | (reported) | partition 42.4 mW; assembly 255.5 mW | `q24`, `t14`, sign-off `power` |
| mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 16 of 20; top passing | `q24`, `t14`, sign-off `mutants` |

## Status

Closed in this landing:

- The ECO sizes registers. It had looked cells up by name and so missed every name with a bus index.
- A stronger cell is taken only where a gap within 40 um holds it. In `q22` the legalizer had moved sized port registers
  up to 245 um.
- Registers that launch late own-slot outputs take their clock from an earlier buffer of their own branch.
- Top: `t14` gives `SIGNOFF OPEN`, open only on `levels` and `record`. Setup is met (+0.096 ns; `t12` missed by
  0.085 ns), and DRC and LVS pass. The DRC markers of `t12` came from the partition being read as layout: with a
  partition run whose drc and lvs passed on the same GDS, the top's DRC is clean.
- Clock-pin slew and every slew pin of the partition are met at sign-off (`q21`, `q24`).
- Skew across the levels is down from 1.263 to 0.945 ns at slow, since the top's ECO balances the spine on extracted
  wires.
- The five partition mutants that survive are explained in the testbench notes. None can reach a port from inputs that
  the head sends, and no test was added.

Open, each in `signoff/pending` with its figure:

- Partition own-slot outputs: -0.087 ns (`q24`), -0.108 ns (`q21`). Three different attempts missed. The cause is
  placement: the rows in front of the slot pin stack are full, so the output buffers stand up to 222 um from their pins
  and no stronger register fits near them. Placing the port cells first changed nothing (`q25p`): 600 pins on 516 um of
  the west edge fill the rows 100 um deep by themselves. The stack must be thinned by spreading the slot pins over more
  of the edge, which changes the pin plan of both levels.
- Partition input hold, -0.008 ns at `own_dn[3]_reg` (`q24`; `q21` met it), and 347 fF on `own_dn[38]` and
  `own_dn[39]` (`q24`; `q21` met it). Both came with the ECO's new room rule: those registers found no room, and the
  ECO buffers no register output.
- Clock skew across the levels, 0.945 ns at slow. The partition's own registers spread 0.54 ns at slow, so the
  partition's tree must be narrowed.
- Top `levels`: open until the partition passes.
- No `runs/signoff.csv` row at either level.

The project's own checks (records in `runs/own-checks.txt`):

| check | result |
|---|---|
| scan flush, `beam_quad` (`q24`) | 4 of 4 chains flush at their length |
| scan flush, top (`t14` with `q24`) | 8 of 8 chains flush at their length |
| four-state reset (`t14` with `q24`) | every control output known after reset |
| bin-read latency and workload on the netlists (`t14` with `q24`) | 6, 6, 6, 6 cycles and every throughput figure met (9 of 9) |
| level statistics (`t14` with `q24`) | starting utilization 51.99%, four partitions placed, channels 19.68 um |
| floorplan (`q20`, `t12`) | no fault, with the aspect targets |
| flat timing (`t14` with `q24`) | 114 passed, 2 failed: every crossing met in all positions, pass-through budget met in 24 of 24; skew 0.945 ns at slow in both modes |

## Release 1.0

Not made. Release 1.0 needs a fresh clone, an empty build folder and one `make signoff`, whose verdicts go into this
README and `runs/`. The top of these runs was built in a scratch folder from an earlier routed database, so it is not
that run. The partition's ECO alone takes about an hour, the top's flow several more and the top's sign-off two, so the
release run did not fit after the closure runs of this session. Nothing is signed off.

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
