# VLD: microcoded bitstream parser and VLC decoder

The VLD is one stream's bitstream parser and variable-length decoder in a multi-standard video decoder SoC.
A sequencer runs per-format syntax firmware (MPEG-2 and H.264 CAVLC) from 512 words of reloadable microcode
and drives a shared front end that decodes fixed-length, Exp-Golomb and table-coded fields from a 128-bit
AXI4-Stream. A coefficient unit with eight lanes places levels and runs in a double-buffered store and drains
them as 128-bit beats, and a motion-vector unit predicts vectors and modes and sends 96-bit records, with a
parameter record ahead of each slice's macroblocks for reconstruction. The block is built in ASAP7 for
1.0 GHz at the slow corner, with twelve SRAM macros, a switched supply (VDD_SW) for the parser and an
always-on supply (VDD_AON) for the register file, the microcode, the power handshake and the isolation clamps.

![Placement of the final layout](doc/placement.png)

Registers by unit: front end blue, sequencer red, table engine purple, coefficient unit green, motion-vector
unit orange, always-on part magenta, other switched cells and added buffers grey; macros outlined. The die is
185.166 x 123.930 um, with the always-on area along the south edge east of the table macros.

## Release 1.1

Release 1.1 is commit f50cc54: the design, flow and checks of commit 13b1be1 with the documents and records
of its closing run. It decodes every H.264 level of an 8-bit stream, -32,768 to 32,767, with a
`level_prefix` of up to 19 (release 1.0 took 18 or more as a fault), and `ID` reads 0x564C4402. The change is
a functional ECO on release 1.0's routed database: release 1.0's RTL and flow are unchanged, so `make` still
rebuilds its layout, and the RTL, model and test changes are the patches in eco/, which `make` applies to a
copy and places and routes on that database. Its sign-off configuration is signoff/vld_eco.toml, with the same
locked limits, a frozen table against release 1.0's layout and the ECO's own goals. `signoff run
signoff/vld_eco.toml --release` on that commit, after its closing run's build, gave **SIGNOFF PASS** (32 checks
passed, with the record check against runs/signoff.csv, 25 of 25, the goals and all six faults; antenna and
levels not applicable). Later commits change only documents, run records and the make target that repeats
the DRC draws (`make drc-draws`). The run record is
runs/eco_1.1.rst: the cause, the change, the failing cases before and after, the layouts tried, the frozen
figures, a before-and-after table and the DRC draws.

![Placement of the ECO against release 1.0](doc/placement_eco.png)

The ECO's placement (`make signoff` draws it): cells that it added red, release cells that it resized blue,
release cells grey; no release cell moved. Most added cells lie in one cluster near the middle of the die.

## Release 1.0

Release 1.0 is commit a22f540: the design, flow and checks of commit 581e188 with the documents and records of
its closing run. `signoff run signoff/vld.toml --release` on that commit gave **SIGNOFF PASS** (30 checks
passed, with the record, the goals and all four faults of this design). Its run record is
runs/release_1.0.rst.

## Release 2.0: the derivative vld_wide

`vld_wide` is the block's first derivative, for the next SoC: twice the microcode (1,024 x 64 in four
fakeram_256x64) and a 256-bit above-row context (512 x 256 in four fakeram_256x128), sixteen macros in all,
on an outline of its own (229.068 x 153.630 um). With them it decodes every H.264 P macroblock type
(P_L0_L0_8x16, P_8x8 and P_8x8ref0 with every sub-macroblock type, besides those of `vld`) with up to 16
active references, I_PCM in I and P slices, and checks MPEG-2 header units for stray start codes. Still
unsupported, with status 1: B, SP and SI slices, CABAC, the 8x8 transform, field and MBAFF coding, H.264 chroma
formats other than 4:2:0, weighted prediction, reference list modification, adaptive reference marking and
scaling matrices. Its ports, modes, budgets and peak workload are `vld`'s; `UC_ADDR` is [9:0] and `ID` reads
0x564C5702. The released levels are untouched: the derivative's own files stand whole under wide/ and
tests/cases/wide/, and make lays them over release 1.1's patched copy in build/wide/src, so the derivative
carries release 1.1's level fix. Its documents are the derivative's specification (doc/specification_wide.rst),
floorplan note (doc/floorplan_wide.rst) and integration notes (doc/integration_wide.rst).

Release 2.0 is commit 9614722: the design, flow and checks of commit a0842ec with the documents and records
of its closing run, and the make target that runs the DRC draws in parts. Later commits change only documents
and run records. The RTL froze at commit 9891e41 and the outline at 1c07708, and the outline is a goal of
the locked limits (die area at most 35,200 um2). Since the first full pass the clock tree changed
(commit 3a9b987): the always-on registers of `clk` and the macro clock buffers hang where their read arrivals
come nearest the switched registers' mean, and `axil_clk` passes a chain of seven buffers at its port, so that
both clocks reach their registers at about 253 ps at SS. The port registers' spread fell from 49.0 to 17.0 ps
at sign-off, the tree's skew from 65.5 to 32.2 ps, and the firmware load into the microcode, whose hold
buffers had made it the worst register path, gained 79 ps of setup slack. The record of that work is
runs/release_2.0.rst.

The closing run was `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit a0842ec: SIGNOFF PASS at `vld` (29 checks), `vld_eco` (31) and `vld_wide` (29), the lock passing at
each and the record check not applicable to a run that writes it, with every own check on the ECO's and the
derivative's layouts and the released levels' netlists, DEFs and GDS bit-identical to release 1.1's. `signoff run
signoff/vld_wide.toml --release` on commit 9614722, after that build, gave **SIGNOFF PASS** at the release bars
(30 checks passed, with the lock, the record check against runs/signoff.csv, 44 of 44, the goals and all five
faults of the derivative; frozen, antenna, rebuilt and levels not applicable). `.ci/run` on a clean clone of
commit b801a32, with an empty HOME, passed 19 of 19 steps in 10 minutes.

![Placement of the derivative](doc/placement_wide.png)

The derivative's placement by unit, coloured as above (`make wide-picture`). The context banks stand on the
south edge west of the always-on area, and the four microcode macros in one row of the always-on area as two
facing pairs, each across its own fetch channel. What stands in each context channel, and why, is in the
floorplan note.

| target | limit | vld_wide, release 2.0 (closing run) | first full pass |
|---|---|---|---|
| setup, `func` and `sleep`, SS / TT / FF | WNS at least 0 | +39.3 / +146.2 / +196.7 ps, TNS 0 | +25.4 / +116.0 / +161.3 ps |
| setup, `shift` (100 MHz), SS | WNS at least 0 | +3,588.4 ps | +3,595.9 ps |
| hold, every mode, SS / TT / FF | at least 0 | +42.6 / +26.5 / +15.1 ps | +46.0 / +26.9 / +15.1 ps |
| clock latency (sign-off, mean at registers, SS) | port skew 50 ps | `clk` 230 ps, `axil_clk` 237 ps, skew 32.2 ps, port skew 17.0 ps | `clk` 230 ps, `axil_clk` 106 ps, skew 65.5 ps, port skew 49.0 ps |
| insertion delay, macro pins included (own check, SS) | `clk` 350 ps, `axil_clk` 420 ps | `clk` 231.7 to 267.3 ps, `axil_clk` 251.9 to 254.2 ps; port registers within 21.2 and 1.2 ps of their means | `clk` 208.1 to 298.9 ps, `axil_clk` 114.3 to 116.6 ps; 44.7 and 1.2 ps |
| hold buffers in the final layout | | 5,685 (458.5 um2) | 6,129 (506.2 um2) |
| static IR drop at 1.0 times the workload's power | 2.4% each | VSS 2.06%, VDD_SW 1.79%, VDD_AON 1.52% | 2.06%, 1.79%, 1.55% |
| power of the workload's steady state (TT) | | 101.54 mW, of which macros 93.30 mW | 101.54 mW |
| DRC, LVS, routing | no class beyond a stock block's | 0 in each of 43 draws, which together judged all 368 windows; LVS as `vld`; 0 router violations | 0 (74 of 368 windows) |
| cells | at most 80,000 | 33,093 synthesized, 44,143 placed (sign-off's count) | 33,093 / 44,877 |
| outline (locked goal) | die at most 35,200 um2 | 229.068 x 153.630 um = 35,192 um2 (frozen); 57.2% final | the same |
| `FIGURE mb_cycles` (workload) | at most 128 | 85.95 | 85.95 |
| fixed-length, Exp-Golomb, table-coded fields per 100 cycles | 99, 49, 49 | 100.00, 100.00, 50.00 | the same |
| coefficients per 100 cycles per lane | at least 95 | 783.67 / 8 = 97.96 | the same |
| coverage of lines and branches | at least 90% | 99.44%, 98.48% | 99.44%, 98.40% |
| mutants caught, all / control logic | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (default draw); draws 1 to 5 in runs/mutant_draws_wide.rst | 29 of 30, 19 of 20 |
| gate-level runs, faults of this design | all pass; each fails a check | 24 of 24; 3 of 3 | the same |
| own checks: reset, scan shift, sleep simulation, isolation, SLVT share | as `vld` | PASS; 16 chains (127, 18, 13 x 591, 587 flops), 0 wrong bits; 292 clamps; SLVT 16.9% | PASS; SLVT 15.7% |
| hand-off views (own check) | models within 20 ps (`clk`), 40 ps (`axil_clk`) | PASS at SS, TT and FF; worst port figure 9.4 ps | PASS; 9.1 ps |

Every release figure comes from the closing run on commit a0842ec; the first full pass's are those of its
sign-off on commit c4b7dea. The SRAM macros have typical views only, so timing, power and drop are estimates.
The 43 DRC draws ran on a working build equal to the closing run's by hash (runs/release_2.0.rst, DRC windows).

## Targets and results

Release 1.0's figures come from its closing run, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 581e188 (SIGNOFF PASS, 29 checks passed; the release run of commit a22f540 gave the same figures).
Release 1.1's come from the closing run of commit 13b1be1, `make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_FLAGS=--record` on a clean build (release 1.0 rebuilt with the same figures and SIGNOFF PASS, 29
checks; the ECO; SIGNOFF PASS at `vld_eco`, 31 checks passed, antenna, levels and record not applicable; every
own check on the ECO's layout passed; runs/eco_1.1.rst). Timing is at the slow (SS), typical and fast (FF) corners with extracted parasitics and 5%
OCV; the SRAM macros have a typical view only, with a 10% derate, so their timing, power and drop are
estimates.

| target | limit | release 1.0 | release 1.1 (ECO) |
|---|---|---|---|
| setup, `func` and `sleep`, SS / TT / FF | WNS at least 0 | +18.7 / +114.2 / +168.7 ps, TNS 0 | +0.5 / +114.3 / +167.8 ps, TNS 0 |
| setup, `shift` (100 MHz), SS | WNS at least 0 | +3,607.5 ps | +3,616.1 ps |
| hold, every mode, SS / TT / FF | at least 0 | +45.3 / +26.3 / +15.3 ps | +14.9 / +7.5 / +2.4 ps |
| clock latency (sign-off, mean at registers, SS) | | `clk` 268 ps, `axil_clk` 142 ps, skew 35.3 ps, port skew 21.3 ps (limit 50 ps) | `clk` 269 ps, `axil_clk` 143 ps, skew 35.3 ps, port skew 21.3 ps |
| insertion delay, macro pins included (own check, SS) | `clk` 350 ps, `axil_clk` 420 ps | `clk` 313.5 ps (macro pins 282.7), `axil_clk` 156.7 ps; port registers within 21.5 ps and 1.5 ps of their means (2.2% and 0.1% of the period) | `clk` 314.0 ps (macro pins 283.2), `axil_clk` 157.0 ps; port registers within 21.8 ps and 1.6 ps of their means |
| static IR drop at 1.0 times the workload's steady-state power | 2.4% each (3% at 1.25 times) | VDD_SW 2.07%, VSS 1.86%, VDD_AON 1.37% | VDD_SW 2.07%, VSS 1.86%, VDD_AON 1.38% |
| power of the workload's steady state (TT) | | 81.88 mW, of which macros 74.03 mW (2 mW each added) | 82.14 mW, of which macros 74.03 mW |
| DRC, LVS | no class beyond a stock block's | 0 violations; LVS connections traced, macros as black boxes | 0 violations in each of 43 draws, which together judged all 247 windows (runs/eco_1.1.rst); LVS as release 1.0 |
| routing | M1 to M7 signal | 0 router violations, 0 overflow | 0 router violations, 0 overflow |
| SLVT share (own check) | at most 32% of cells | 12.9% of 40,590 cells | 15.1% of 41,756 cells |
| cells | at most 100,000 (estimate 50,000) | 30,136 synthesized, 40,590 placed and routed | 30,419 synthesized, 41,756 placed and routed (1,458 added, 292 removed, 229 resized, 0 moved) |
| outline (locked goal) | die at most 22,950 um2, 3:2 at 52% | die 185.166 x 123.930 um = 22,948 um2 (frozen); 52.5% at the floorplan, 60.2% final | unchanged (frozen); 60.7% final |
| `FIGURE mb_cycles` (workload) | at most 128 | 85.95 | 85.95 |
| fixed-length fields per 100 cycles | at least 99 | 100.00 | 100.00 |
| Exp-Golomb fields per 100 cycles | at least 49 | 100.00 | 100.00 |
| table-coded fields per 100 cycles | at least 49 | 50.00 | 50.00 |
| coefficients per 100 cycles per lane | at least 95 | 783.67 / 8 = 97.96 | 783.67 / 8 = 97.96 |
| coverage of lines and branches | at least 90% | 99.4%, 98.3% | 99.4%, 98.2% |
| mutants caught, all / control logic | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (default draw); draws 1 to 5 in runs/mutant_draws.rst | 27 of 30, 18 of 20 (default draw) |
| gate-level runs, synthesized and final netlist | all pass from four starts | 24 of 24 | 24 of 24 |
| faults of this design | each fails a check | 2 of 2 in the closing run, 4 of 4 in the release run | 4 of 4 in the closing run (two of `vld`, the ECO's two) |
| four-state reset check (own) | no control output unknown | 3,744 control-output samples known, synthesized and final netlists | 3,744 control-output samples known, synthesized and final netlists |
| scan shift through every chain (own) | every bit back | 16 chains (126, 16, 13 x 524, 515 flops), 0 wrong bits | 16 chains, the same lengths, 0 wrong bits |
| sleep simulation of the final netlist (own) | outputs and always-on flops known, a slice after wake matches | 0 unknown output or always-on flop samples over 145 cycles asleep; the short slice after wake gave its 192 beats and 11 records with no firmware reload | 0 unknown samples over 145 cycles asleep; 192 beats and 11 records after wake |
| isolation (own) | every switched output through a clamp that the UPF names | 291 crossings of the final netlist, each through one of the 291 clamps of the UPF | 291 crossings of the final netlist, each through one of the 291 clamps |
| hand-off views (own) | timing models within 2% of the period of the block's timing; abstract as the DEF | SS, TT and FF models within the limit (1,032 port and clock figures each); abstract, GDS merge and supply netlist as the DEF | SS, TT and FF models within the limit (1,032 figures each); abstract, GDS merge and supply netlist as the DEF |
| IR maps of VDD_AON, VDD_SW, VSS (own) | maps from the sign-off drop data | doc/ir/ | made from the ECO's sign-off drop data into the hand-off (build/eco/handoff/ir) |

## Status

Closed:

- Specification, interface, formats, firmware, model and design review documents; the reference model, the
  assembler, the instruction-set simulator, both firmware images, the instruction-set image and the stream
  generators, including the damaged-stream generator.
- The RTL of the whole block at full size with `COEF_LANES` = 8. The RTL was frozen at commit 687a936; later
  RTL changes (commits 3b836ab and 20170ce) each cite their finding in the review table (rows 23 to 46).
- Result records for reconstruction: a parameter record (kind 4) ahead of each slice and quantiser matrix
  records (kind 5), reviewed from the statement of work and the specification before they were built.
- Truncated units, invalid residual codes and out-of-range fields end with status 2 in both formats, with the
  block and the model agreeing on three damaged-stream cases (723 units) and the directed cases.
- The bench `vld_tb` with twelve runs, including `damaged` and `isa`; all throughput goals; coverage; every
  mutant draw (seeds 1 to 5 and the default) over both bars (runs/mutant_draws.rst); unit benches and a
  random-start run in CI.
- The frozen outline in the flow settings and the limits; the whole sign-off in every mode; the project's own
  checks, each seen to fail on a bad input (`make test-checks`); the hand-off views with their own check;
  the timing record (runs/closure.rst).
- The faults special to this design in signoff/vld.toml: a clamp missing from the UPF, a broken scan chain,
  the clamp enable's reset value inverted and the front end's ready before the run permit.

Release 1.1, closed:

- The long level codes in the specification and the formats, marked as from release 1.1, reviewed from the
  statement of work, the specification and the change plan before any RTL (design review rows 51 to 58).
- The directed case h264_long_levels, written by the model (prefixes 15 to 19 at their edges in both signs,
  suffixLength 0 and 6, after trailing ones, at the end of a unit, cut by it, and just out of range). With the
  tests alone on release 1.0's RTL the bench failed in `h264_p`, `resets` and `axil`; on the ECO all twelve
  runs pass.
- The ECO as scripted stages on release 1.0's routed database (flow/eco.mk), proved equal to the
  resynthesised patched copy; the sign-off configuration signoff/vld_eco.toml with its frozen table, goals and
  faults; SIGNOFF PASS at both levels in the closing run, with every own check and the hand-off views' check on
  the ECO's layout; CI runs the ECO level's lock, design and bench. Setup closed at +0.5 ps and hold at +2.4
  ps, after fourteen layouts (runs/eco_1.1.rst).
- The timing record names the path that the hold buffers on the branch loop's fetch path serve. The releases
  are named by their commits.
- The integration notes say what release 1.1 changed for the top level and what it did not
  (doc/integration.rst, Release 1.1).
- The release run of release 1.1, commit f50cc54: SIGNOFF PASS at the release bars.
- The DRC deck judged every one of the release 1.1 layout's 247 windows, in 43 draws (the closing run's and
  seeds 16 to 410 in `make drc-draws`), each PASS with no marker beyond the stock classes; the draws and the
  windows each added are in runs/eco_1.1.rst, DRC windows.

Open:

- Releases 1.0 and 1.1: stray start codes inside MPEG-2 header units are passed over, not checked: the check
  needs 4 words and the MPEG-2 image uses 512 of 512 (the H.264 image 492). The formats give the outcome at
  the ports. The derivative `vld_wide` checks them.
- MPEG-2 decodes at about 160 cycles a macroblock on the mpeg2 case (143 before the new checks and records),
  bound by the block decoder; no goal covers MPEG-2, whose levels need far less than 8K60.
- Releases 1.0 and 1.1: H.264 P macroblocks are limited to those whose bottom row carries one vector
  (P_L0_16x16, P_L0_L0_16x8, P_Skip), four reference pictures and 4:2:0, because a 64-bit above-row context
  entry holds one bottom-row vector; other types end with the unsupported status. The derivative `vld_wide`
  lifts the limit of types and references; 4:2:0 stays.
- MPEG-2 codes that only B.14 holds decode as B.14 in a B.15 block, not flagged, as the formats say. (Release
  1.0 also took an H.264 level_prefix of 18 or more as a fault; release 1.1 decodes it.)
- The OVERRUN event covers reads past the end only; an invalid residual code shows as SYNTAX_ERROR and
  status 2, with no event of its own.
- Mutants: draw 2 meets the 85% bar with no margin; the survivors not visible at the ports, or needing a
  specification rule first, are listed in runs/mutant_draws.rst. The test of draw 5's mutant 8 depends on the
  cycle on which a TWRITE meets the context loader.
- The instruction-set simulator does not model a lower MVD without an upper one, an inter macroblock with no
  vector used as a neighbour, or H.264 context across units; the isa image avoids all three.
- VDD_AON is fed by two bumps in its own row rather than by straps over the switched area (review row 9).
- The clock tree's non-default rule on M5 and M6 is double spacing only, since the router keeps the least
  width on those layers.
- The SRAM macros have typical views only, so their timing, power and the drop are estimates; the DRC deck's
  stock markers (88,500 to 99,900 a draw, in 14 or 15 rules) are not judged by the sign-off, and LVS traces
  metal to the cells' pins with the macros as black boxes, since ASAP7 has no LVS deck.

Release 2.0 (vld_wide), closed:

- The locked limits' copy, signoff/vld_wide.limits.toml, and the derivative's sign-off configuration
  signoff/vld_wide.toml with its bumps, modes and faults (the microcode bank select inverted, a clamp missing
  from its UPF, a broken scan chain, and `vld`'s two bench faults at release).
- The specification (doc/specification_wide.rst): memories, the 256-bit context entry, the microcode and its
  encoding, the new and changed operations, records, the I_PCM layout on the coefficient port, the stray
  start-code rule, the cycles of each new macroblock type as the bench measures them, the 1,024-word load, the
  interface changes and the frozen outline. It was reviewed from the statement of work, the specification and
  the change plan before the RTL froze, and each fault found, with the plan's own review, is a row of the
  design review (rows 59 to 72) with its case or run.
- The model (doc/model_wide.rst), the assembler's level setting (target width and image size; `vld`'s six
  images assemble bit for bit with it), the derivative's images (H.264 664 and MPEG-2 517 of 1,024 words), the
  instruction-set simulator and the firmware note (doc/firmware_wide.rst). Directed cases written by the
  model: every P macroblock and sub-macroblock type, P_Skip beside intra left neighbours, constrained intra
  prediction beside an inter neighbour, 16 references and a `ref_idx_l0` above the count, partitions at the
  picture's edges and a slice start, two full 480-column rows, I_PCM in I and P slices at a unit's end and cut
  by it, and MPEG-2 stray start codes. On release 1.1 every one of them fails but `constrained_intra`
  (runs/wide_first_pass.rst).
- The RTL of every unit at full size with all sixteen macros behind wrappers, the motion-vector unit first.
  `vld_wide_tb` passes its twelve runs (8 s), with the runs and figure lines of `vld_tb`; coverage, mutants,
  the model's self-test, the firmware check, the motion-vector unit's bench, the flow through placement with
  its failing-input checks, the proof of the placed netlist and the early sign-off run in CI beside the
  released levels' checks.
- The first synthesis (32,986 cells at commit 4472834; 33,109 frozen, against the plan's 40,000, which is
  corrected) with `COEF_LANES` at 8; the floorplan (doc/floorplan_wide.rst), placed timing within the period
  from the first run with the mission clock; the first full pass (29 of 30 sign-off checks, the own checks but
  the hand-off views).
- The derivative's figures in runs/signoff.csv, and its hand-off views (`make wide-handoff`; the view scripts
  and their check take the top's name from the make variable `TOP`, and the released hand-off folders rebuild
  bit-identical), with a failing-input case of its own (`make wide-test-check-views`) and the integration
  note doc/integration_wide.rst. SIGNOFF PASS at `vld_wide` with every own check (commit c4b7dea).
- Mutant draws 1 to 5 besides the default (runs/mutant_draws_wide.rst): every draw passes both bars, and six
  survivors got bench checks that catch them (an isolation abandoned without a power-down, the counters read
  while isolated, and three macroblocks of the bench program for the motion-vector unit). The isolation and
  counter rules are in the derivative's specification (Interface changes).
- The proof script reads its top from the design file, so the derivative's run folder proves `vld_wide` with
  the project's own script (`vld` stays equivalent).
- **RTL freeze** of the derivative at commit 9891e41, and its outline frozen at commit 1c07708.
- Review of release 1.1: the three timers' figures on the ECO's worst path side by side, with the cause of
  each difference (runs/eco_1.1.rst, Timers on the worst path). The derivative's flow extracts its routed
  layouts as sign-off does and reads within 0.4 ps of it.
- Release 2.0's limits copy with the outline as a goal of the locked limits (die area at most 35,200 um2,
  35,192 um2 built); the lock passes at every level.
- The clock tree's structure (commit 3a9b987): the always-on registers of `clk` were late behind the tree
  builder's balancing chain, the macro taps missed by up to 73 ps, and `axil_clk` reached its registers about
  150 ps before `clk`. Port skew 49.0 to 17.0 ps, tree skew 65.5 to 32.2 ps at sign-off, both insertion caps
  met; the new report `make wide-check-clock-groups` gives the arrivals by group (runs/release_2.0.rst, Clock
  tree).
- Hold buffers at their cause: with both clocks at one mean, the firmware load into the microcode went from
  the worst register path (+25.0 ps, 624 of 957 ps in hold buffers) to +104.0 ps, the branch loop's fetch
  path from 8 hold buffers to 4, and the layout from 6,129 hold buffers (506.2 um2) to 5,685 (458.5 um2),
  with setup at SS from +25.4 to +39.3 ps; no RTL changed (runs/release_2.0.rst).
- The context channels: what stands in each and why, in the floorplan note (section Context channels); two
  moves were placed and routed at three seeds and not taken, since both lost setup slack or wire.
- The P-stream rate in the derivative's specification (section Cycles): where a P_8x8 macroblock's 219 cycles
  go, and 21 pairs timed under level 6.2's limits with a cycle probe in a copy of the bench.
- The mutant survivors studied for inputs within the contract that show them (none found), and the context
  check made to hold whatever the sequencer's timing (runs/mutant_draws_wide.rst).
- DRC over every window of the release layout: the closing run's draw and 42 seeds (`make wide-drc-draws`),
  each PASS with no marker beyond the stock classes, together judged all 368 windows (runs/release_2.0.rst,
  DRC windows).
- The closing run on a clean checkout of commit a0842ec: SIGNOFF PASS at `vld`, `vld_eco` and `vld_wide` with
  every own check and the lock, the released levels bit-identical to release 1.1, and the hand-off views from
  the release database with their check passing; the integration notes at the release's figures.

Release 2.0 (vld_wide), open:

- P streams of small partitions decode below 8K60. A P_8x8 macroblock of sixteen 4x4 sub-partitions takes
  219 cycles without residual (field decode 89, sequencer dispatch 102, prediction 28); beside an Intra 4x4
  macroblock the pair takes 294 cycles, and the worst pair found within level 6.2's limits (two P_8x8 of four
  8x4, two references, every block coded) 540, against the 256 that two macroblocks get at 8K60. The goals
  cover the all-intra workload only; no RTL or firmware changes for it in this release. The level limits were
  taken from the H.264 standard as the project knows them, with no copy of it to check against, and 540 is
  the worst of the 21 pairs measured, not a proven maximum.
- Hold buffers left: 2,730 on the scan chains' SI pins (chains are stitched by place before the tree, so
  links between leaves of different depth see their skew, and the flow repairs hold to 15 ps at FF), three to
  five a bit on the firmware load (the 58 ps window between the clocks and the macros' 50 ps of hold), and 74
  into the register file from `rst_n` and the core's status.
- The switched registers spread 18.6 ps at SS, the latest behind unit clock gates, whose branches the tree
  builder balances coarsely; it is inside the skew and port figures above.
- About 170 registers of the motion-vector unit's body stand in the even context channel's top without a pin
  there; the blockage that moved them lost 16 to 17 ps of routed setup slack, so they stay.
- Mutants that survive: eleven over the six draws, each with the reason that no input within the contract
  shows it at a port (runs/mutant_draws_wide.rst). The context check still rests on the record queue's depth
  of four and on the MBSTART issuing within 200 cycles of the refused record.
- The hand-off views were checked against the block's own timing and layout only; no top-level flow has read
  them or the UPF.
- The released levels' open items on MPEG-2 B.14 codes, the OVERRUN event, typical-only SRAM views and LVS
  with black-box macros hold for the derivative too.

## How to test

    .ci/run          # what CI runs on a clean checkout: make ci
    make ci          # model and firmware checks, generated files, sign-off of the design, bench, coverage
                     # and mutants, the flow through placement with its failing-input checks, equivalence
                     # of the placed netlist, the early sign-off, the unit benches, a random-start run, and
                     # the lock, design and bench of vld_eco on the patched copy; for vld_wide its lock,
                     # design, bench, coverage and mutants, model self-test, firmware check, motion-vector
                     # unit bench, flow through placement with its failing-input checks, proof of the
                     # placed netlist and early sign-off (about 20 minutes)
    tb/run.sh        # the twelve bench runs in Verilator
    make signoff     # release 1.0 from synthesis to GDS, then the release 1.1 ECO on its database; the
                     # hand-off views, the sign-off of both levels (vld, vld_eco) in every mode and the
                     # project's own checks on the ECO's layout; then the derivative (make wide-signoff)
    make wide-signoff # vld_wide from its tree to GDS, its sign-off in every mode, its hand-off views and its
                     # own checks
    make wide-handoff # the derivative's hand-off views under build/wide/build/handoff/ and their check
    make wide-test-check-views # the view check on the derivative's bad views (tests/cases/wide/bad_views.txt)
    make wide-drc-draws # the 43 DRC draws on the derivative's layout, WIDE_DRC_LANES=4 side by side, and the windows they judged
    make wide-check-clock-groups # clock arrivals by group of sinks on the derivative's layout (a report)
    python3 scripts/wide_cycles.py --out DIR # the cycle probe of P macroblocks and pairs (doc/specification_wide.rst, Cycles)
    make wide-source # the derivative's tree in build/wide/src, whose tb/run.sh runs vld_wide_tb
    make eco-layout  # the ECO alone, on release 1.0's layout (runs/eco_1.1.rst)
    make handoff     # release 1.1's hand-off views under build/eco/handoff/ and their check (doc/integration.rst)
    make drc-draws   # the 43 DRC draws on release 1.1's layout, DRC_LANES=4 side by side, and the windows they judged
    make test-checks # each own check on its bad input
    make lanes       # synthesis at four and at eight coefficient lanes

The sign-off is the installed `signoff` command, which the project needs and does not contain; only its
verdict SIGNOFF PASS means signed off. The project also needs Verilator, Yosys, OpenROAD, KLayout and Python 3,
and the synthesis, layout, simulation and equivalence tools listed in tools/README.rst, the only place that
names them. `build/` may be a link to a cache folder, and every result is rebuilt from committed files by
`make signoff`.

## Documents

| title | file |
|---|---|
| VLD specification (units, instruction set, firmware image, power intent, floorplan, clock tree, scan) | doc/specification.rst |
| VLD interface (ports, registers, resets, sleep and wake, ordering) | doc/interface.rst |
| Stream and result formats | doc/formats.rst |
| Firmware | doc/firmware.rst |
| Reference model | doc/model.rst |
| Integration notes | doc/integration.rst |
| Design review | doc/design_review.rst |
| VLD derivative vld_wide: specification | doc/specification_wide.rst |
| VLD derivative vld_wide: floorplan | doc/floorplan_wide.rst |
| VLD derivative vld_wide: integration notes | doc/integration_wide.rst |
| Firmware of vld_wide | doc/firmware_wide.rst |
| Reference model of vld_wide | doc/model_wide.rst |
| Runs | runs/ (closure.rst, release_1.0.rst, eco_1.1.rst, mutant_draws.rst, wide_first_pass.rst, mutant_draws_wide.rst, release_2.0.rst, runs.csv) |
| Tools | tools/README.rst |
