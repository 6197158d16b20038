# Wheatear-MBG

Wheatear-MBG is the 16-beam chirp-spread-spectrum gateway of the satellite IoT payload chip, built in IHP SG13G2 for
135 MHz. It takes a 4x4 array's element samples, forms 16 beams in each of two channels, detects packets in every beam
with a 128-point FFT per symbol, groups the copies of one packet found in neighbouring beams, and combines them into one
stream of symbol words. The top level `wheatear_mbg` holds the head logic and two 256x32 SRAMs, and places four copies
of
the hardened partition `beam_quad` (four 256x64 SRAMs each) in a row to its east.

![wheatear_mbg routed](runs/wheatear_mbg_final.png)

The assembly `wheatear_mbg` of release 1.0 after detailed routing and its ECO, 6.39 x 1.41 mm (4.53:1): the head at the
west end, with
its two SRAMs, and the four partitions `beam_quad` east of it as their abstracts. Fill and the power grid are left out,
and the head's registers are coloured by unit: packet contexts blue, combining lanes orange, crossbar green,
association red, weight fetch purple, symbol FIFO brown, element ports and calibration pink, registers and snapshots
cyan, stations olive. The partition alone (release 1.0, identical to run `q29`; 1.11 x 1.38 mm) is in
[runs/beam_quad_final.png](runs/beam_quad_final.png), coloured the same way (dechirp blue, FFT orange, peak search
green, trackers red, bin buffer purple, edge registers olive).

## Targets and results

**The RTL at this commit is not signed off at either level.** The last signed-off build is release 1.0 (`ebd3bc6`),
whose RTL is older than the mends of section Status: a chip built from its views still loses, shifts and doubles
packets and can write the wrong register. `make signoff` of `8e6957b` from a clean checkout, run outside this
repository's records, fails at both levels on the items listed under Open in section Status. The flow from `2124771` adds a
trim stage for those items, which has run to its end only in a probe of the top on the partition's route-stage views
(`t301p`), and not yet on the partition. Section Status gives the figures.
The figures below are release 1.0's, of the RTL before those mends, unless the row names another run.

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

Release 1.0 (`ebd3bc6`, section Release 1.0) is the last signed-off build. Its RTL is older than the changes below,
and neither level of this RTL is signed off. What led to each change is in the commit messages and in the records
[runs/q-detection.rst](runs/q-detection.rst) and [runs/q-local-maxima.rst](runs/q-local-maxima.rst).

Changed since release 1.0:

- **Peak search** (`f04d236` to `a524b15`, `c81da2b`). A bin becomes a peak only when it is a local maximum of its
  window's magnitudes (Wheatear-MBG design, section Peak search), so the side lobes of a tone take no place in
  whatever order the bins arrive. The neighbours are read back from the bin buffer being filled, in the free cycles
  of each odd bin's frame. The side lobes among a window's final peaks are judged in a step of their own, and the
  trackers' update holds from cycle 43 after the last sample, 107 cycles inside the specification's 150. A tracker
  continues only on a peak of like order.
- **Register port** (`9abc432`, `6b98656`). The held request has no reset and changes only when a new request starts,
  after the core has let go of the old one, so a write aborted by `rst_cfg_n` takes effect whole or not at all. An
  assertion holds the request steady while the core can capture it.
- **Tests**. The cases `strong_early`, `offset_tails`, `wide_peaks` and `side_lobes` (one bench run with `edge_bins`
  and `rule_edges`) each failed on the RTL before its change; the `registers` run aborts a write with `rst_cfg_n` in
  every cycle of a transfer. The bench passes 12 of 12 runs, and the model self-check every case.
- **Sign-off's function checks** (`--only bench,coverage,mutants`, not recorded). The partition at `c65d6ea`: bench
  15 of 15 items, coverage 45 of 45, mutants 29 of 30 and 16 of 20 in control. The top at `e6c9df2`
  ([runs/top-function-checks-e6c9df2.txt](runs/top-function-checks-e6c9df2.txt)): bench 16 of 16, coverage 46 of 46,
  mutants 29 of 30 and 17 of 20 in control. The RTL has not changed since `f1e6c9d`.
- **Documents** (`a668cd4`, `12ec0f3`). A combining lane's pass gives one frame more for each copy by which a context
  has fewer copies than the one before it. Two packets in one stream at a time offset are both kept when the weaker
  is within a factor of 6 and at least 20 bins from the stronger's neighbouring tones. The peak search, bin buffer
  and spectrum timing describe the local maxima. The symbol port offers a word within 4 cycles of its entry into the
  FIFO, and a context's word enters the FIFO within 64 cycles of its own last bin-read request.
- **Flow**. The clock-tree stage moves a leaf buffer more than 60 um from the middle of its registers to them, and
  Metal2 keeps 75% of its tracks in the partition's global route. Each pass of the partition's ECO routes the whole
  partition again, with half of the flow's layer adjustments, no Metal4 over the SRAMs and at most 32 detailed-route
  iterations. The top's ECO passes over a cell off the rows.
- **Flow, the partition's fix stage** (`flow/beam_quad/fix.tcl`, between the ECO and the final stage): up to five more
  repair passes with the ECO's settings. The first routes the whole partition again, clock nets included; the later
  ones route only the nets that they changed, and a later pass is not run once setup and hold are met by 0.01 ns.
  Before its repair, each pass puts a repeater on every pass-through net over 400 um whose slack is short of the
  margin, where the input buffer and the repeater drive shares of the wire in proportion to their strengths: in the
  first pass the input buffer is first made as strong as the repeater where there is room, and otherwise, and in the
  later passes, the repeater stands a third of the way along; the ECO's sizing leaves the repeaters alone. The first
  pass splits every clock-tree leaf until each register lies within 200 um of its driver, each new buffer of the
  driver's cell fed from the driver's own input. The later passes take out a hold buffer on a path short of setup
  whose hold has room for it.

- **Flow, the trim stage** (`flow/lib/trim.tcl`, after the partition's fix stage and after the top's ECO, before
  each level's final stage; from `2124771`, `22d3bb8` and `aaf1a94`). Its session times the slow, typical and fast
  corners, as sign-off does, where the stages before it time slow and fast only. Each pass (up to three) splits each
  clock-tree leaf with a clock pin over 135 ps at typical, or strengthens its driver, and moves such a pin on a net
  that also drives tree buffers to the nearest of them with room under the fanout limit, where setup and hold stay met
  or no worse; gives a stronger master, or else an `sg13g2_buf_4` beside it, to the driver of each macro input
  (SRAM or partition) over 0.5 ns at slow; then runs the ECO's own steps,
  routing only the changed nets. A pass is not run once setup and hold are met by 0.01 ns at all three corners and no
  pin is over its bar. The stage ends with antenna rounds (three in the partition, four in the top).
- **Flow, extraction** (`flow/lib/extract.tcl`, `extract_level` in `flow/lib/final.tcl`, from `7cf27b9`). Every
  extraction of the ECO, fix, trim and final stages runs in an openroad session of its own on a copy of the database,
  since `extract_parasitics` rewrites the wires of the database that it extracts, and a detailed route that then reads
  them stops with DRT-1010 or a checkConnectivity break. The CI check `extract-wires` (case
  `tests/cases/extract_wires`) routes a small block, extracts it both ways and routes it again: extracted in the
  session, the wires of all 198 nets changed and the route stopped with DRT-1010; extracted apart, no wire changed,
  the route ended with no marker, and both wrote the same parasitics.

Layout of this RTL, per level (rows in [runs/runs.rst](runs/runs.rst), record
[runs/q-local-maxima.rst](runs/q-local-maxima.rst)):

| level | last layout that ran to its end | passed sign-off | holds the four mends |
|---|---|---|---|
| `beam_quad` | `8e6957b`, by `make signoff` from a clean checkout, outside this repository's records | no (items under Open) | yes |
| `wheatear_mbg` | `8e6957b`, as above, on that partition's final views | no (items under Open) | yes |

The last layout that passed sign-off is release 1.0 (`ebd3bc6`) at both levels, which holds none of the four mends.

The layout that is to close these items runs the flow of this commit, whose stages up to the ECO are those of
`d85cd9d` and `7cf27b9` (the commits after them change no input of those stages):

- `beam_quad`, run `q301` (`make quad-gds quad-views`, 7 threads, on the stages of `q300` up to the route): global
  route -0.423 ns, routed -0.954 ns with no DRC marker, ECO pass starts -0.881, -0.337, -0.134 and -0.184 ns, each
  extraction in a session of its own and no detailed route stopped. Its ECO ended with three antenna rounds
  (27 nets, 1, 0) and no DRC marker, at -0.200 ns of setup (TNS -4.05 ns) and -0.076 ns of hold; its fix stage's
  first pass (31 repeaters, 30 clock-leaf splits, 229 ECO edits, as `q81`'s) left -0.218 ns (TNS -2.46 ns) and hold
  -0.117 ns, as `q81`'s, and the detailed route of its second pass, where `q81` stopped, ended with no violation; the
  stage was still running at landing time. Its trim and final stages, its views and its sign-off have not run.
- `wheatear_mbg`: no top has been built on the final views of a partition of this RTL. The probe `t301p` built the
  top flow to its final stage on views of `q300`'s route stage (placement wires, so its partition side is an
  estimate), with the trim stage of `aaf1a94` (this commit adds only a comment to it): sign-off's `slack`, `clocks`, `electrical` and `antenna` checks
  pass on it (setup +0.068 ns at slow, hold +0.029 ns at fast, clock pins at most 131.15 ps at typical, SRAM inputs
  at most 0.4941 ns at slow, no antenna break; [runs/t301p-signoff-partial.txt](runs/t301p-signoff-partial.txt)).
  Its other checks were not run.

Open, and not in `signoff/pending`, since no build of this RTL is a release:

- **Layout and sign-off of this RTL**: a partition that passes sign-off, the top on its final views, and `make
  signoff` of both levels (section Layout of this RTL). `make signoff` of `8e6957b` from a clean checkout, run outside
  this repository's records, failed on these items. The partition's have not been run through the trim stage; the
  top's pass sign-off's checks in the probe `t301p`, on the partition's route-stage views (an estimate, section Layout
  of this RTL), and stay open until a top on the final views passes:
  - partition setup at slow -0.037 ns (`dn_in[56]` to `own_dn[56]_reg/D`, 2 of 7,910 endpoints), output setup -0.045 ns
    (`up_out[65]`, 4 of 535), hold at typical -0.003 ns (`dn_in[21]` to `own_dn[21]_reg/D`), and 5 more slack items;
  - partition clock-pin slew 166.04 ps at typical against 150 ps (`u_peaks.g_stream[5].stored_mag[28]_reg/CLK`, 1 of
    3,783 pins, both modes);
  - top antennas: `u_combiner.answer_data[1]` and `[4]` on Metal4, ratios 258.05 and 206.63 against 200;
  - top slew at slow: `u_combiner.u_assoc.u_table.u_mem/A_DIN[16]` 0.5984 ns against 0.5952 ns (both modes);
  - top clock-pin slew 221.77 ps at typical (`u_combiner.g_lane[1].u_lane.g_store[3].last_q[34]_reg/CLK`, 5 of
    15,056 pins, both modes).
- **Build time**: from an empty build folder, synthesis to the end of the partition's route stage took 50 minutes and
  each of the ECO's five passes about 35 minutes (`q300` and `q301`, with the top's flow running beside them), and the
  fix and trim stages hold up to eight more passes, so `make signoff` from empty does not end within one working
  session; the chain needs the build folder of an earlier session.
- **Antenna diodes in the fix stage**: the fix stage sets `fix_diode_masters` before it reads its database, so the list holds no master and the
  fix stage counts antenna diodes among the loads of its leaf and repeater steps; the trim stage sets it after its
  read. Left as it is, since a change would alter the fix stage's result.
- **The partition's fix stage**: the leaf split looks only at each leaf's farthest register, and leaves a slow clock
  pin on a shorter leaf (`q81`); the split moves the stream registers' clock arrivals, which the later passes must
  mend; the ECO's hold advance hangs peak-search registers on upper nets of their gated clocks; later passes have
  moved the worst setup by up to 0.35 ns either way (`q71`, `q74`); and the ECO stage still routes the clock nets
  again in every pass. A split judged on each leaf's routed pin slews, and advances kept to leaf nets, are the next
  changes to try.
- **Partition starting utilization**: 53.49% against the specification's 52%, for the cells of the side-lobe drop and
  the trackers' orders; at 52% the die would be about 1,569,000 um2 against its goal of 1,530,000 um2.
- **Mutants without a test**: the partition's control survivors 97 and 105 (the bin-buffer SRAM select stuck at 1 for
  the neighbour reads, `quad_binbuf.sv`) add SRAM reads whose data no step uses, as far as the bench shows; that they
  change no output is not proved. At the top, survivor 1 (the side-lobe factor's adder, `quad_peaks.sv`, in
  `u_quad3`) survives sign-off's mutant check at `e6c9df2`, although the bench run with `rule_edges` failed on the
  same mutation put by hand into a copy of the RTL; why the two differ is not known. The top's control survivors 92,
  98 and 106 change no port in any bench run (an output hash over every run was equal); only 98's reason was checked
  by a proof, in a scratch model of the weight fetcher, not in the repository.


Open from release 1.0, each in `signoff/pending` with its figure:

- **Clock skew across the levels**: 0.914 ns at slow in release 1.0, limit 0.6 ns. Flat timing of later runs passes
  every check (best: the top `t20` with the partition `q41`, 0.486 ns), but none of them is signed off
  ([runs/q-clock-skew.rst](runs/q-clock-skew.rst)).
- **Own-slot port registers** arrive 0.341 ns apart at slow in release 1.0 against the port budgets' 0.3 ns (sign-off's
  `port_skew`, limit 0.5 ns, passes at 0.288 ns). In `q41` (sign-off's extraction) they arrive 0.193 ns apart.
- **The partition model's optimism**. From `32d464f` the slow and typical views take the slew at each partition input
  that the top's own timing session reads, the worst over the four positions (`make view-slews`, a committed table),
  and each corner's view is written in a session of its own; on `q29` with `t14` the hand-off check then passes 44 of
  44 ([runs/handoff-check-slews.txt](runs/handoff-check-slews.txt)). The row stays until a release is built with these
  views.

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

### Clock balance

The ECO of each level balances the clock on the routed extraction before it repairs timing (`flow/lib/eco.tcl`). The
runs that shaped it, `t15` to `x43`, are in [runs/q-clock-skew.rst](runs/q-clock-skew.rst). The best flat timing
since release 1.0 is the top `t20` with the partition `q41`: 116 passed, 0 failed, skew 0.486 ns at slow
([runs/t20-q41-flat.txt](runs/t20-q41-flat.txt)); neither is signed off.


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

`build/` is where every result goes; it is not part of the repository. A stage reruns only when the content of its
inputs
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
