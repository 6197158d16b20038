# Wheatear-MBG

Wheatear-MBG is the 16-beam chirp-spread-spectrum gateway of the satellite IoT payload chip, built in IHP SG13G2 for
135 MHz. It takes a 4x4 array's element samples, forms 16 beams in each of two channels, detects packets in every beam
with a 128-point FFT per symbol, groups the copies of one packet found in neighbouring beams, and combines them into one
stream of symbol words. The top level `wheatear_mbg` holds the head logic and two 256x32 SRAMs, and places four copies of
the hardened partition `beam_quad` (four 256x64 SRAMs each) in a row to its east.

![wheatear_mbg routed](runs/wheatear_mbg_final.png)

The assembly `wheatear_mbg` of release 1.0 after detailed routing and its ECO, 6.39 x 1.41 mm (4.53:1): the head at the west end, with
its two SRAMs, and the four partitions `beam_quad` east of it as their abstracts. Fill and the power grid are left out,
and the head's registers are coloured by unit: packet contexts blue, combining lanes orange, crossbar green,
association red, weight fetch purple, symbol FIFO brown, element ports and calibration pink, registers and snapshots
cyan, stations olive. The partition alone (release 1.0, identical to run `q29`; 1.11 x 1.38 mm) is in
[runs/beam_quad_final.png](runs/beam_quad_final.png), coloured the same way (dechirp blue, FFT orange, peak search
green, trackers red, bin buffer purple, edge registers olive).

## Targets and results

**The RTL at this commit is not signed off at either level.** Since release 1.0 the partition's peak search keeps
only the local maxima of a window's magnitudes and drops the side lobes among its final peaks, its trackers no longer
count the fragment of a neighbouring symbol, and the register port keeps a held request whole through `rst_cfg_n`
(section Status). The partition of this RTL has been laid out to its end four times, each from the routed database of
`q59` and the ECO of `q67`: `q68` (fix stage of `e0839b8`), whose sign-off fails on `slack` (-0.141 ns), `clocks` and
`record` ([runs/q68-signoff.txt](runs/q68-signoff.txt)), `q70` (`115f920`, final report -0.057 ns, hold -0.051 ns),
`q71` (`9221d24`, final report -0.423 ns, hold -0.048 ns; 2 slow clock pins against 14), and `q73` (`646729a`,
final report -0.264 ns, hold -0.019 ns; 1 slow clock pin); the top of this RTL has been built only on views of `q59`'s
routed partition before its ECO, with placement-wire delays (`t22`, and its ECO `t23`). The figures
below are release 1.0's, of the RTL before that change, unless the row names another run.

**Release 1.0 gives `SIGNOFF PASS` at both levels.** One `make signoff` of commit `ebd3bc6`, in a fresh clone with an
empty build folder, built both levels from RTL and signed them off: the partition `beam_quad` with 30 checks passed,
the top `wheatear_mbg` with 31, `levels` among them ([runs/r1.0-beam_quad-signoff.txt](runs/r1.0-beam_quad-signoff.txt),
[runs/r1.0-wheatear_mbg-signoff.txt](runs/r1.0-wheatear_mbg-signoff.txt)). The design is still **not signed off**,
because the project's flat timing misses the clock skew across the head and all partitions (0.914 ns at slow against
0.6 ns), which sign-off does not measure across the levels. The own-slot port registers also spread 0.341 ns against
the port budgets' 0.3 ns. Both items stand in `signoff/pending`, with the partition's timing model, whose input
constraints read optimistic against flat timing. Since the release, flat timing passes all 116 checks on runs that
are not signed off: the top `t17` with the partition `q35` at 0.526 ns of skew at slow, `t19` with `q36` at 0.555 ns,
and `t20` with `q41` at 0.486 ns (section Clock balance runs).

The figures below come from release 1.0 (commit `ebd3bc6`), unless the row names another run. The partition of the
release is byte-identical to run `q29` (final DEF and slow timing view), so the partition figures are `q29`'s; the top
is a new build of the flow, not `t14`. Details are in [runs](runs/runs.rst), records in
[runs/r1.0-own-checks.txt](runs/r1.0-own-checks.txt), [runs/q29-signoff.txt](runs/q29-signoff.txt),
[runs/q-eco-ports.rst](runs/q-eco-ports.rst), [runs/q-eco-sizing.rst](runs/q-eco-sizing.rst) and
[runs/q-clock-skew.rst](runs/q-clock-skew.rst).

| target | limit | measured | run |
|---|---|---|---|
| aspect of the assembly | about 4.5:1 | 4.53:1 (6385.92 x 1409.94 um) | release 1.0, sign-off `goals` and floorplan check |
| partition die area | at most 1,530,000 um2 | 1,525,838 um2 (1105.92 x 1379.70 um); this RTL 1,527,825 um2 (1107.36 x 1379.70 um) | release 1.0, sign-off `goals`; `q59` floorplan |
| partition starting utilization | 52% | 51.99%; this RTL 53.49%, so that the die stays within its goal: **missed** | release 1.0 and `q59`, level statistics and floorplan report |
| partition routing layers | Metal2 to Metal5 | met | release 1.0, sign-off `routing` |
| clock, partition | 7.41 ns at slow | setup +0.022 ns (own-slot input), outputs +0.027 ns, hold +0.007 ns at fast | release 1.0 (as `q29`), sign-off `slack` |
| clock, top | 7.41 ns at slow | setup +0.061 ns (combining lane 1), hold +0.019 ns at fast, every port met | release 1.0, sign-off `slack` |
| slew and capacitance | Liberty limits, 300 fF | met at both levels (partition worst 0.363 ns at an SRAM address against 0.595 ns); port buffers met | release 1.0, sign-off `electrical` |
| clock-pin slew | 150 ps at typical | partition 80.0 ps, top 78.9 ps | release 1.0, sign-off `clocks` |
| beam samples into the slowest partition | at most 8 cycles | 8 | release 1.0, sign-off `bench` and `gatesim` |
| lane multiply-accumulates | at most 1.0 cycle each | 1.0 | as above |
| bin-read latency, every partition | at most 6 cycles, equal | 6 | as above, and on the netlists per partition: 6, 6, 6, 6 |
| concurrent four-copy packets combined | at least 30 | 30, the capacity of the two lanes (30 contexts of four copies each combined in the passes of one window); how often random draws of the workload decode every packet is in the integration notes, section Arrival model | as above |
| clock insertion across head and partitions | 5.1 ns | 4.555 ns at slow | release 1.0, flat timing |
| clock skew across head and partitions | 0.6 ns | 0.914 ns at slow: **missed**; 0.541 ns at fast (best since: 0.486 ns at slow, `t20` with `q41`, flat timing 116 passed, 0 failed; not signed off) | release 1.0, flat timing |
| crossings between the levels | met in all four positions | every crossing met, hold too; pass-through budget met in 24 of 24 (estimate) | release 1.0, flat timing |
| static IR drop | 1.5% (18 mV) a level | partition 0.158%, top 0.141% | release 1.0, sign-off `ir` |
| partition cells | 34,000 x 1.5 | 22,135 logic cells; this RTL 24,095 | release 1.0 synthesis; `q59` synthesis |
| head cells | 110,000 | 54,967 logic cells at synthesis; 54,958 in sign-off `size`, buffers and ties aside | release 1.0, sign-off `size` |
| DRC, LVS, antennas | no marker, no open or short | pass at both levels | release 1.0, sign-off |
| power at the workload | (reported) | partition 42.35 mW; assembly 255.36 mW | release 1.0, sign-off `power` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 at both levels | release 1.0, sign-off `mutants` |

## Status

Release 1.0 (commit `ebd3bc6`, section Release 1.0) is the last signed-off build, of the RTL before the changes
below. Both levels of this RTL must be laid out and signed off again, and that is not done.

Changed since release 1.0 (records [runs/q-detection.rst](runs/q-detection.rst) and
[runs/q-local-maxima.rst](runs/q-local-maxima.rst)):

- **Peak search** (`f04d236`, `b76e2f3`, `8e1bc5c`, `a524b15`). A bin becomes a peak only when it is a local maximum of
  its window's magnitudes (Wheatear-MBG design, section Peak search), so the side lobes of a tone take no place in
  whatever order the bins arrive, and a packet 6 to 9 times below a half-bin packet in its beams is kept. The
  neighbours are read back from the bin buffer being filled, in the free cycles of each odd bin's frame. The side
  lobes among a window's final peaks are judged in a step of their own, and the trackers' update holds from cycle 43
  after the last sample, 107 cycles inside the specification's 150. Before that, the side-lobe drop and the trackers'
  like-order rule (`c81da2b`) had mended the early and double detections of strong packets.
- **Register port** (`9abc432` to `6b98656`). `rst_cfg_n` as the core captured a write could let it write a mix of the
  request and the reset values into another register. The held request now has no reset and changes only when a new
  request starts, after the core has let go of the old one; an assertion holds it steady while the core can capture
  it, and the `registers` run aborts writes with `rst_cfg_n` in every cycle of a transfer.
- **Tests**: the cases `strong_early`, `offset_tails`, `wide_peaks` and `side_lobes` (one bench run with
  `edge_bins`), each of which failed on the RTL before its change, and the register sweep. The case `adjacency` is
  generated at seed 12, where both channels still record copies at bins 127 and 0. The bench passes 12 of 12 runs and
  the model self-check every case. Sign-off's function checks of the partition at `c65d6ea` (`signoff run --only
  bench,coverage,mutants`, not recorded) pass: bench 15 of 15 items, coverage 45 of 45, and mutants 29 of 30 and 16 of
  20 in control, as in release 1.0. Two of the five survivors are new: the bin-buffer SRAM select stuck at 1 for the
  neighbour reads (`quad_binbuf.sv`, the select of `u_buf0` and `u_buf1`). They add SRAM reads whose data no step
  uses, as far as the bench can see, and no test kills them; that they change no output is not proved. The same
  checks of the top pass too, with mutants at 26 of 30 and 17 of 20 (release 1.0: 29 of 30 and 16 of 20). Of its
  survivors, 0, 1, 8 and 9 are now killed by the cases `rule_edges` and `narrow_win` (`106e794`, `c2c44b7`), each
  shown by hand on a copy of the RTL with the mutation; sign-off's mutant check has not been run again since. The
  control survivors 92, 98 and 106 change no port in any bench run (an output hash over every run was equal), and
  the testbench notes give the reason for each; only 98's was checked by a proof, in a scratch model of the fetcher,
  not in the repository.
- **Documents** (`a668cd4`): the specification's pass of a combining lane gives one frame more for each copy by which a
  context has fewer copies than the one before it, and the claim for two packets in one stream at a time offset is
  narrowed to a weaker packet within a factor of 6 and at least 20 bins from the stronger's neighbouring tones.
- **Documents**: the specification's peak search, bin buffer and spectrum timing describe the local maxima; the
  symbol port offers a word within 4 cycles of its entry into the FIFO, and a context's word enters the FIFO within
  64 cycles of the context's own last bin-read request (`12ec0f3`).
- **Flow**: the clock-tree stage moves a leaf buffer more than 60 um from the middle of its registers to them
  (`9fdead0`), Metal2 keeps 75% of its tracks in the partition's global route (`4bbe5a8`), and the ECO's port-register
  advance passes over the scan lockup latches (`93ffa0a`). Each ECO pass's reroute keeps half of the flow's layer
  adjustments (`4d0be5d`), gives no Metal4 over the SRAMs, stops its detailed route after 32 iterations and routes
  the nets at any markers left again from a new global route (`053d139`), and its congestion relief takes the nets
  that cross a congested gcell over an SRAM (`0fe604a`). From `750396f` each pass of the partition's ECO routes the
  whole partition again instead. The top's ECO passes over a cell off the rows (`053d139`).
- **Flow, the partition's fix stage** (`9542888`, `e0839b8`, `6810a99`, `115f920`; `flow/beam_quad/fix.tcl`, between the
  ECO and the final stage): four more repair passes with the ECO's settings. Each first puts a repeater halfway along
  every pass-through net over 400 um whose slack is short of the margin, and takes out the hold buffer nearest any
  endpoint short of setup whose hold has room, then runs an ECO pass. The first pass routes the whole partition again,
  clock nets included; the later ones route only the nets that they changed. The ECO stage itself is unchanged. From
  `9221d24` the first pass also splits each clock-tree leaf that drives a register more than 200 um away (a second
  buffer of the same cell, fed from the leaf's own input, for the farther group of its registers), and the hold
  buffers come out only in the later passes, whose routes keep the clock wires.

Layout of this RTL (rows in [runs/runs.rst](runs/runs.rst), record [runs/q-local-maxima.rst](runs/q-local-maxima.rst)):

- `q53` (`b76e2f3`, 7 threads, from an empty build folder): global route overflowed (253) in the west column beside
  the strip `u_binbuf.u_buf0`, and at 75% of Metal2 (`q54`) it routed but read -1.972 ns, from the working set through
  a strip detour and the side-lobe comparisons into the trackers. That path led to the side-lobe step above.
- `q59` (`make quad-gds quad-views` of `4bbe5a8` at 7 threads, from an empty build folder): 24,095 logic cells, die
  1,527,825 um2 at 53.49%; clock tree -0.167 ns (108 leaf buffers moved); global route -0.423 ns, TNS -20.4 ns, hold
  -0.021 ns, no overflow; routed -0.954 ns, TNS -53.3 ns, hold -0.031 ns, no DRC marker (placement picture
  [runs/q59-beam_quad_place.png](runs/q59-beam_quad_place.png)). Its worst routed paths are the
  peak search's judgement into the working set (-0.95 ns, through a hold pad of 0.82 ns), the trackers' stream select
  into their neighbour flags (-0.78 ns) and the enable of a stream's clock gate (-0.74 ns, an `o21ai_1` at 3.79 ns of
  slew).
- ECOs of `q59`'s routed database (`q60a` to `q66`, scratch worktrees at 7 threads). Each pass reroutes the nets of
  the cells that it changed, and that reroute stalled: its global route overflowed against the routed nets, over the
  SRAMs and in the west column, and the detailed route then stood at 12 to 147 violations for tens of iterations.
  The best, `q60a` (half of the flow's layer adjustments, `4d0be5d`), routed its second pass clean and started its
  third at -0.483 ns (TNS -1.46 ns), which ended in 12 shorts of one net over `u_binbuf.u_buf0`; `q63` (`053d139`,
  no Metal4 over the SRAMs and marker rounds) started its fourth pass at -0.255 ns (TNS -1.92 ns, hold -0.026 ns),
  whose route stood at 422 violations after 11 iterations. A start from a pass's checkpoint (`q62`) is not possible,
  since the wires read back lose their patches. Probe `p5` routed the whole database of `q60a`'s second pass again
  with the flow's settings, with no global overflow and 0 violations after 10 iterations, at -0.107 ns (TNS -0.93 ns)
  against -0.483 ns, so from `750396f` each pass routes the whole partition again. `q66`, the first ECO of that
  commit, started its third pass at -0.337 ns (TNS -1.35 ns, hold -0.028 ns) with every reroute clean, and was
  stopped by this landing in that pass (record [runs/q-local-maxima.rst](runs/q-local-maxima.rst), section The
  ECO's reroute). Whether its passes reach met timing is not shown yet: in probe `p6` the third pass's edits read
  -0.229 ns after the whole reroute, where the same database without them read -0.107 ns.
- `t22` (scratch worktree, not `make`): the top flow of `4bbe5a8` to detailed route on views that `q59`'s routed
  database gave on placement wires; global route -0.255 ns, TNS -0.62 ns, hold met, no overflow; routed with no DRC
  marker. Its ECO and final stage at `053d139` (`t23`) end at +0.069 ns of setup and +0.029 ns of hold with no DRC
  marker; the sizing there now passes over a spine cell placed off the rows, on which its first start stopped.
- The ECO of the earlier RTL with the leaf move (`q52`) started its third pass at -0.124 ns, against -0.284 ns in
  `q44`, and its fourth at -0.268 ns; it was stopped there.

- ECO to its end and fix stage (record [runs/q-local-maxima.rst](runs/q-local-maxima.rst), section The ECO's reroute,
  from "The ECO's own passes do not converge"). `q67` (`make` of `f1e6c9d` on `q59`'s stages, 7 threads) repeats
  `q66`'s passes 1 to 4 exactly, and its fifth starts at -0.184 ns (TNS -5.08 ns, hold -0.070 ns): the ECO does not
  converge. Probe `p7` showed two causes: each whole reroute also reroutes the clock nets, which moved the register
  clock arrivals by +0.13 ns on average (-0.29 to +0.36 ns), and the worst paths were pass-through nets of 1,240 um
  that sizing cannot shorten. Probe `p8` showed that a whole reroute of the signal nets alone still moves the
  critical paths by 0.2 ns (-0.086 to -0.285 ns), while `q68`'s incremental passes moved them by less than 0.1 ns.
- `q68` (`make quad-gds quad-views` of `e0839b8` on `q67`'s ECO, 7 threads, scratch worktree): final report -0.141 ns
  (TNS -0.61 ns, hold +0.014 ns). Its sign-off (not recorded) passes 26 checks, `drc`, `lvs`, `antenna`, `ir`,
  `gatesim` and `mutants` among them, and fails `slack` (own-slot input setup -0.083 ns at `own_dn[56]`, output setup
  -0.141 ns at `dn_out[133]`, whose net's antenna diodes kept it from a repeater), `clocks` (14 pins over 150 ps at
  typical, worst 278.8 ps, on the level-4 leaves of the peak search's gated clocks; cause not found) and `record`
  (figures of the new RTL against release 1.0's). Its routed layout, with the four SRAM strips, is in
  [runs/q68-beam_quad_final.png](runs/q68-beam_quad_final.png) (the flow's final picture).
- `q70` (the fix stage of `115f920`, with the diode mend and the hold-buffer removal): its fourth pass started at -0.062
  ns (TNS -0.28 ns) but hold -0.051 ns, at the own-slot inputs that lost a buffer; the first pass judged them before
  its whole reroute moved the registers' clock arrivals. Its final report: -0.057 ns (TNS -0.28 ns), hold -0.051 ns
  (TNS -0.67 ns); it was not signed off. Probe `cnet2` on its final database found the slow clock pins' cause: the
  peak search's gated-clock leaves drive registers 270 to 500 um apart.

- `q71` (`make quad-gds quad-views` of `9221d24` on `q67`'s ECO, 7 threads, scratch worktree): 21 clock leaves split
  and 31 repeaters in the first pass; passes started at -0.200, -0.118, -0.305 and -0.450 ns; final report -0.423 ns
  (TNS -1.79 ns), hold -0.048 ns. `signoff run --only clocks,slack` on it (not a sign-off, not recorded;
  [runs/q71-signoff-clocks-slack.txt](runs/q71-signoff-clocks-slack.txt)): 2 clock pins
  over 150 ps at typical (worst 237.97 ps on a leaf of `u_peaks.u_work_gate` that was not split), against 14 in `q68`;
  output setup -0.423 ns from `dn_in[199]` to `dn_out[130]`, through a repeater added in the second pass and sized up
  to `sg13g2_buf_16` by the ECO, which loads the `sg13g2_buf_4` input buffer with 421 fF; setup -0.153 ns into
  `final_peak_valid[3]`, own-slot setup -0.060 ns and hold -0.048 ns. The third pass's route, for 23 edits, began at
  5,749 violations against 262 in `q70`'s, and the passes after the second made timing worse, not better.

- `q73` (`make quad-gds quad-views` of `646729a`, 26 leaves split): final report -0.264 ns (TNS -0.49 ns), hold -0.019
  ns. `signoff run --only clocks,slack` on it (not a sign-off, not recorded;
  [runs/q73-signoff-clocks-slack.txt](runs/q73-signoff-clocks-slack.txt)): 1 clock pin over 150 ps at typical
  (221.17 ps); output setup -0.264 ns at `dn_out[120]`, again through a first-pass repeater sized to `sg13g2_buf_16`
  behind an `sg13g2_buf_4` input buffer; every other miss within 0.015 ns (setup 2 endpoints, hold 11 endpoints at
  the own-slot inputs, 0.058 ns in all). `q74`, the same with repeaters only in the first pass, read -0.435 ns at its
  last pass's start and was stopped.

So the partition of this RTL has complete layouts (`q68`, `q70`, `q71`, `q73`), none of which passes sign-off, and
neither level of this RTL is signed off.

Closed before this landing and unchanged:

- **The partition's timing model** (commit `32d464f`). `write_timing_model` writes each input constraint as a scalar at
  the input slew of its session, and the views had ideal edges, so the slow model read own-slot input setup 0.19 to
  0.28 ns more optimistic than flat timing. The slow and typical views now take the slew at each partition pin that
  the top's own timing session reads, the worst over the four positions (`make view-slews`, a committed table); the fast
  view, which the top reads for hold, keeps ideal edges, since with the slews it read hold 0.159 ns optimistic at
  `u_quad3`. On `q29`'s layout with the top `t14` the hand-off check then passes 44 of 44, with every model slack within
  0.147 ns of flat timing ([runs/handoff-check-slews.txt](runs/handoff-check-slews.txt)). Release 1.0's views predate
  this, and no top has been signed off on the new views yet. Each corner's view is written in a session of its own.

Open, and not in `signoff/pending`, since no build of this RTL is a release:

- **The fix stage's last misses** (section Status): a repeater, once the ECO sizes it up, loads the weak pass-through
  input buffer, which is not resized with it (`q71`, `dn_out[130]`; `q73`, `dn_out[120]`); the later passes do not
  converge (`q71` read -0.118, -0.305 and -0.450 ns at their starts, `q74` -0.083, -0.163 and -0.435 ns); the leaf
  split now takes leaves with a tree dummy load too (`28632b8`), and `q73` still left 1 slow clock pin (221.17 ps);
  hold buffers judged before a whole reroute left hold short (`q70`); and the ECO stage still routes the clock nets
  again in every pass.
- **Layout and sign-off of this RTL**: a partition that passes sign-off (`q68` fails on `slack` and `clocks`, `q73`'s `slack` and `clocks` fail too), the top
  on its final views and `make signoff` of both levels. The earlier RTL's partition `q44` failed sign-off on the peak
  search's clock-pin slew too; the leaf move of the clock-tree stage (`q50`: 16 slow clock pins on the routed
  extraction against 88) did not keep `q68` from 14 such pins at sign-off.
- **Partition starting utilization**: 53.49% against the specification's 52%, for the cells of the side-lobe drop and
  the trackers' orders; at 52% the die would be about 1,569,000 um2 (scaled from the floorplan of `q44`) against its
  goal of 1,530,000 um2.

Open from release 1.0, each in `signoff/pending` with its figure:

- **Clock skew across the levels**: 0.914 ns at slow in release 1.0, limit 0.6 ns. Flat timing of the top `t17` with
  the partition `q35` passes every check, skew 0.526 ns at slow, and so does `t19` (the top balanced on `q36`'s views)
  with `q36`, skew 0.555 ns, and `t20` (built and balanced on `q39`'s views) with `q39` and with `q41`, skew 0.490 and
  0.486 ns; but no partition since release 1.0 meets its own-slot ports (above), so none of these runs is signed off
  ([runs/q-clock-skew.rst](runs/q-clock-skew.rst)).
- **Own-slot port registers** arrive 0.341 ns apart at slow against the port budgets' 0.3 ns (`q29`, the release's
  partition). Sign-off's `port_skew` (limit 0.5 ns) passes at 0.288 ns. In `q35` they arrive 0.206 ns apart (flow
  extraction), their mean 0.057 ns after that of all registers, and the own-slot outputs miss setup by 0.062 ns and
  the inputs hold by 0.009 ns; in `q36` 0.191 ns apart, with `up_out[22]` missing setup by 0.081 ns and three inputs
  hold by 0.004 ns. In `q41` (sign-off's extraction) they arrive 0.193 ns apart, within the budgets' 0.3 ns, and the
  port-budget script reads 82 met, 6 missed: own-slot input setup -0.030 ns, output setup -0.002 ns and input hold
  -0.007 ns, each in both modes.
- **The partition model's optimism** stays listed until a release is built with the new views (above).

The project's own checks of release 1.0 (records in [runs/r1.0-own-checks.txt](runs/r1.0-own-checks.txt)):

| check | result |
|---|---|
| scan flush | partition 4 of 4 chains, top 8 of 8, each flushes at its length |
| four-state reset | every control output known after reset (3 of 3) |
| bin-read latency and workload on the netlists | 6, 6, 6, 6 cycles and every throughput figure met (9 of 9) |
| level statistics | starting utilization 51.99%, four partitions placed, channels 19.68 um |
| flat timing | 114 passed, 2 failed: every crossing met in all positions, hold met everywhere, pass-through budget met in 24 of 24; skew 0.914 ns at slow in both modes |
| floorplan (`q20`, `t12`) | no fault, with the aspect targets |
| port budgets (`q29`, sign-off extraction) | 86 met, 2 missed: the port-register spread at slow in both modes |
| hand-off views (`make handoff-files`, `q29` with `t14`) | 43 passed, 1 failed with the release's views ([runs/handoff-check.txt](runs/handoff-check.txt)); 44 of 44 with the views of `32d464f` |

### Clock balance runs

The ECO of each level balances the clock on the routed extraction before it repairs timing (`flow/lib/eco.tcl`). In
the partition, late leaves get a new branch fed from a nearer tree buffer through a delay cell, or their parent a new
feed, early SRAM taps a delay cell, and own-slot output registers an earlier clock for their setup; in the top, the
spine's delay chains are trimmed in place and the head's early SRAM taps get a delay cell. None of these runs was
signed off except `q32`, `q35` and `t19`, which failed; records in [runs/q-clock-skew.rst](runs/q-clock-skew.rst), rows in
[runs/runs.rst](runs/runs.rst).

| run | what | result |
|---|---|---|
| `t15` | release 1.0's routed top with the top's balance, on `q29`'s views | flow's final report setup +0.070 ns, hold +0.019 ns; flat timing with `q29`: skew 0.891 ns at slow, every crossing met |
| `q30` | the partition's first form | stopped in its third pass: on its first pass's routes 5 branches still arrived 0.14 to 0.28 ns after the median |
| `q31` | the second form: calibrated delays, re-fed parents moved to their leaves | flow's final report setup -0.153 ns (own-slot output `up_out[14]`), hold -0.040 ns; registers 1.727 to 2.402 ns (`q29`: 1.805 to 2.405) |
| `t15` with `q31` | flat timing | skew 0.830 ns at slow; hold at fast missed by 0.003 ns on `u_quad0/up_out[53]` |
| probe | the balance at global route, on `q20`'s clock tree | global routing reads the detours (registers to 2.686 ns); branches moved the late end by 0.02 to 0.09 ns and slowed trunk subtrees, so the balance stays in the ECO |
| `q32` | the fourth form (`b673e72`): output registers advance no further than 0.2 ns ahead of the median, SRAMs delayed to the same floor, feeds from 300 um | sign-off FAIL, 27 passed: own-slot output setup -0.288 ns, input hold -0.077 ns, port skew 0.503 ns ([runs/q32-signoff.txt](runs/q32-signoff.txt)); registers 1.892 to 2.607 ns, the late end one branch trimmed on its unrouted arrival |
| `q34` | `c3d113f`: such a branch is trimmed a pass later, on its routes | flow's final report setup -0.212 ns (own-slot outputs), hold -0.108 ns (own-slot inputs); registers 1.892 to 2.386 ns, the narrowest spread (0.494 ns) |
| `t16` | release 1.0's routed top with the top ECO of `c3b6769` on `q32`'s views: finer spine trim, head SRAMs delayed with hold pads at their inputs | flow's final report setup +0.070 ns, hold -0.111 ns at a head SRAM input with no room for a pad; the spine's chains within 0.038 ns of each other |
| `t16` with `q34` | flat timing | skew 0.637 ns at slow, 0.340 ns at fast; 110 passed, 6 failed (the skew, and the hold above in both modes); every crossing met |
| `t17` | release 1.0's routed top with the top ECO of the fifth form (`d2c948a`) on `q34`'s views: SRAM inputs keep 0.1 ns of hold, pads up to 50 um from the pin | flow's final report setup +0.070 ns, hold +0.025 ns: all 51 SRAM inputs under the margin padded |
| `t17` with `q34` | flat timing | skew 0.637 ns at slow (its ends lie in `q34`); 112 passed, 4 failed: the skew, and hold at fast inside `u_quad3` (-0.046 ns, a scan input of `q34`'s trackers) in both modes |
| `q35` | the fifth form (`bdb95a1`): each feed through a buffer of its own beside the tree buffer, at most two advanced registers on a tree net, SRAM taps to within 0.18 ns of the median with pads at their inputs, congestion relief in the ECO's global route | sign-off FAIL, 29 passed, slack alone: own-slot output setup -0.062 ns, input hold -0.009 ns; `port_skew` 0.162 ns ([runs/q35-signoff.txt](runs/q35-signoff.txt)); registers 1.901 to 2.368 ns, own-slot port registers 0.206 ns apart |
| `t17` with `q35` | flat timing | **116 passed, 0 failed**: skew 0.526 ns at slow, 0.362 ns at fast, insertion 4.450 ns; every crossing and hold met ([runs/t17-q35-flat.txt](runs/t17-q35-flat.txt)) |
| `q36` | `15a421f`: port buffers move in the first pass that repairs timing (from `q30` to `q35` they never moved), setup sizing keeps 0.025 ns of hold through the sized cell, the advance judges every net in its radius | flow's final report setup -0.081 ns (`up_out[22]`, whose buffer drifted 111 um in the third pass), hold -0.004 ns (3 own-slot inputs) |
| `q37` | `ca3007c`: port buffers move in every repair pass; hold pads keep 0.05 ns of setup | stopped in its third pass to start `q38` sooner; -0.040 ns and -0.006 ns at that pass's start |
| `t19` | release 1.0's routed top with the top ECO of `15a421f` on `q36`'s views | flow's final report setup +0.105 ns, hold +0.025 ns |
| `t19` sign-off | with `q36`'s GDS, `signoff run -j 6`, not recorded | FAIL, 27 passed: `slack`, `clocks`, `ir` and `mutants` pass; `drc` (16,384 Metal1 pin shapes 1 nm off grid in the partitions' area, as in `t12`), `lvs`, `levels` and `record` (power without the partitions') fail, each for want of a passing partition run ([runs/t19-q36-signoff.txt](runs/t19-q36-signoff.txt)) |
| `t19` with `q36` | flat timing | **116 passed, 0 failed**: skew 0.555 ns at slow, 0.381 ns at fast, insertion 4.458 ns ([runs/t19-q36-flat.txt](runs/t19-q36-flat.txt)) |
| `q38` | `bbfa8e2`: registers short of hold at their data inputs take an earlier clock of their own branch where setup keeps 0.1 ns | stopped with an error at the start of its third pass (the branch trim met a register on a branch's net; mended in `b6600ca`); -0.045 ns and -0.017 ns at that pass's start |
| `q39` | `make` of `1f155b1` (ECO of `5c29a8f`) from an empty build folder on the new machine | flow's final report setup -0.018 ns (`up_out[34]`, `up_out[23]`), hold -0.022 ns (`own_dn[5]`): output buffers sized up 30 to 40 um away from their pins, and a clock advance judged at +0.005 ns of hold |
| `t20` | the top flow of `1f155b1` to detailed route on `q39`'s global-route views, then its ECO on `q39`'s final views | flow's final report setup +0.083 ns, hold +0.020 ns |
| `t20` with `q39` | flat timing | **116 passed, 0 failed**: skew 0.490 ns at slow, 0.281 ns at fast, insertion 4.493 ns ([runs/t20-q39-flat.txt](runs/t20-q39-flat.txt)) |
| `t20` with `q41` | flat timing, the partition that `make` builds at `3374e1c` | **116 passed, 0 failed**: skew 0.486 ns at slow, 0.278 ns at fast, insertion 4.489 ns ([runs/t20-q41-flat.txt](runs/t20-q41-flat.txt)) |
| `q40` | `93741c4`: sizing lengthens a cell's nets by 10 um at most, hold advances need 0.02 ns, pads may stand halfway along their net, five passes | flow's final report setup -0.072 ns, hold -0.008 ns: the halfway pads, judged without their wires, missed setup after the reroute |
| `q41` | `3374e1c`: pads beside their pins, judged with the wire to their pin | sign-off FAIL, 29 passed, slack alone: own-slot input setup -0.030 ns, output -0.002 ns, input hold -0.007 ns; `port_skew` 0.164 ns ([runs/q41-signoff.txt](runs/q41-signoff.txt)) |
| `x42` | probe: own-slot port buffers moved back between pins and registers at the end of the clock-tree stage, then the ECO of `3374e1c` | global route setup -0.101 ns, hold +0.003 ns, the own-slot input nets median 215 um (`q39` 288 um); flow's final report setup -0.018 ns (`own_dn[46]`, `dn_in[41]` to `u_binbuf.rd_buffer_reg`), hold +0.001 ns, the worst setup within 0.004 ns from pass to pass after the second; sign-off (not recorded) FAIL, 27 passed: setup -0.017 ns at `own_dn[46]` alone, hold and outputs met, and `record` (power 43.29 mW against the recorded 42.35 mW) ([runs/x42-signoff.txt](runs/x42-signoff.txt)) |
| `x43` | probe: the same move repeated after the global-route stage's repairs | global route setup -0.071 ns, hold +0.007 ns, input nets median 177 um; flow's final report setup -0.133 ns, hold -0.058 ns: the shorter nets took hold down further than the pads could bring back |

So the fourth form took the skew from 0.830 to 0.637 ns, and the fifth to 0.526 ns (0.490 ns with `t20` and `q39`).
The fourth form's late end was of its own making: its feeds hung long wires on trunk buffers, and its advance hung
registers on level-5 nets, which slowed every subtree below them, the west edge's port registers among them. With each
feed behind a buffer of its own, that subtree is back where it was before the balance, and the port registers arrive
as a group near the mean. What keeps the partition from sign-off since `q35` is its own-slot ports, missed by 0.002 to
0.081 ns at the end of each run, one way or the other. `q36` to `q41` found and mended, one at a time, ECO edits that the
ECO judged on the wires of the state before them: port buffers that never moved, sizing that moved cells away from
their pins, clock advances for a few picoseconds of hold, and pads judged without their new wire. What is left is the
own-slot inputs: their nets run 171 to 390 um from pin to input buffer to register (median 288 um, on `q39`'s global
route), since the clock-tree and global-route stages move the input buffers a median 44 and 24 um away from where
placement put them, and a hold swap of such a buffer reads 0.1 to 0.2 ns more setup after its reroute than the ECO
judged (`q40`, `q41`). The probe `x42` moved the port buffers back between their pins and registers at the end of the
clock-tree stage: its ECO's figures then held steady from pass to pass, and its sign-off met hold and the outputs and
missed setup by 0.017 ns at one own-slot input (two endpoints), the nearest any run since release 1.0 has come. That move is now part of the flow's clock-tree stage; the runs of the new RTL are in section Status.

## Release 1.0

Version 1.0 reports commit `ebd3bc6`. It was made in a fresh clone of the repository with `build/` linked to a new,
empty folder, by `make signoff` at 8 threads. The run takes about nine hours, more than a session, so it was made in
parts, and each part started only the stages whose input content had changed (stage keys): the partition's synthesis
to detailed route at `630ac43`, its ECO to views at `e3188df`, then the top from synthesis to GDS and
`scripts/signoff_all.sh` at `ebd3bc6`. The commits between change no file that those stages read, so the whole is the
build of `ebd3bc6`.

| step of `make signoff` | verdict | figures |
|---|---|---|
| sign-off `beam_quad` | `SIGNOFF PASS`, 30 passed | setup +0.022 ns, hold +0.007 ns, IR 0.158%, power 42.35 mW, mutants 29 of 30 and 16 of 20 |
| sign-off `wheatear_mbg` | `SIGNOFF PASS`, 31 passed, `levels` included | setup +0.061 ns, hold +0.019 ns, IR 0.141%, power 255.36 mW, mutants 29 of 30 and 16 of 20 |
| scan flush | pass | partition 4 of 4 chains, top 8 of 8, each at its length |
| four-state reset | pass | 3 of 3 control outputs known after reset |
| bin-read latency and workload on the netlists | pass | 6, 6, 6, 6 cycles; 9 of 9 |
| flat timing | **fail**, 114 passed, 2 failed | skew 0.914 ns at slow in both modes (limit 0.6); every crossing and the pass-through budget met |
| level statistics | pass | starting utilization 51.99%, channels 19.68 um |

Records: [runs/r1.0-beam_quad-signoff.txt](runs/r1.0-beam_quad-signoff.txt),
[runs/r1.0-wheatear_mbg-signoff.txt](runs/r1.0-wheatear_mbg-signoff.txt) and
[runs/r1.0-own-checks.txt](runs/r1.0-own-checks.txt). The crossing table of the bus plan is generated from the
release's flat timing.

Signed off: each level by the sign-off command. Not signed off: the design, since flat timing fails the skew; the
pending list holds the skew (`flat_timing`, `clock_insertion`), the port-register spread (`port_budgets`) and the
partition model's optimism (`handoff`).

Against what this README claimed before the release (top `t14` on `q29`): the partition is byte-identical to `q29`.
The top is a new build of the same flow, and its figures differ a little: setup +0.061 ns against +0.096 ns (now in a
combining lane, before at `sym_ready`), hold +0.019 ns against +0.022 ns, clock-pin slew 78.9 ps against 75.2 ps,
insertion 4.555 ns against 4.597 ns, skew at slow 0.914 ns against 0.933 ns and at fast 0.541 ns against 0.493 ns.
No verdict changed.

`scripts/signoff_all.sh` did not pass `--record` at `ebd3bc6`, so the release's own sign-off runs wrote no rows to
`runs/signoff.csv`; it passes it from the commit after. The same release build was then signed off again with
`signoff run -j 4 --record`: `SIGNOFF PASS` at both levels again (29 and 30 checks passed, `record` writing 18 figures
each), and `runs/signoff.csv` now holds the release's figures. The partition's rows did not change (its figures are
`q29`'s); the top's setup, hold, power, cell area and wire length rows changed to the release's
([runs/r1.0-beam_quad-record.txt](runs/r1.0-beam_quad-record.txt),
[runs/r1.0-wheatear_mbg-record.txt](runs/r1.0-wheatear_mbg-record.txt)).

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
| `make view-slews VIEW_SLEWS_RUN=NAME` | regenerates `constraints/beam_quad_view_slews.tcl`, the partition's input slews for its slow and typical views, from the top's timing session of the routed top in `build/` |
| `make flat-timing level-stats` | flat timing of the assembly with both levels' parasitics, clock insertion and skew, utilization and channels |
| `make -f tb/bench.mk bench` | builds the testbench with Verilator and runs every run |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases` |
| `python3 -m model.selfcheck` | checks the model against numpy and every case |

`build/` is where every result goes; it is not part of the repository. A stage reruns only when the content of its inputs
changes. Leave the flow's files alone while a stage runs: OpenROAD reads a stage's script as it goes, and in run `q39`
an edit to `flow/beam_quad/eco.tcl` during the ECO stopped the stage after its last pass with `invalid command name`.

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
