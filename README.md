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

## Release 1.3

Release 1.3 is commit 29a1447: the design, flow and checks of commit c061f1c with the documents and records of
its closing run. Later commits change only documents and run records. It mends one defect of release 1.2, with
a test that fails on the sources before the mend and passes after it: a header record that waited for the
record receiver was rewritten by a following MBEND with no MBSTART before it, so one macroblock's header was
lost and the next one's sent twice. Every capture of the motion-vector unit's record path now waits for the
record path to be idle. The released images issue MBSTART before every MBEND, so only other firmware met the
defect. The interface, the encoding and `ID` (0x564C4402) are release 1.1's, and the firmware images release
1.2's. The run record is runs/release_1.3.rst: cause, tests before and after, the layouts tried and the
closing run.

The block was placed and routed again from its sources at the frozen outline. Two flow settings changed for
it, each found on the first layout: a strip of 5.5 um east of the upper FIFO macro is held to 45% cell
density at placement (its pin column's gcell edges stayed over capacity after repair), and the repairs at the
clock tree and on global routes price a percent of the period at ten percent of area (at the default they
took back every buffering step and missed setup by 21.6 ps).

The closing run was `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit c061f1c: SIGNOFF PASS at `vld` (29 checks) and at `vld_wide` (29), the lock passing at each and the
record check not applicable to a run that writes it, with every own check of both layouts passing.
`signoff run signoff/vld.toml --release` on commit 29a1447, after that build, gave **SIGNOFF PASS** at the
release bars (30 checks passed, with the lock, the record check against runs/signoff.csv, 25 of 25, the goals
and all six faults; frozen, antenna, rebuilt and levels not applicable).

| target | limit | release 1.3 (closing run of c061f1c) | release 1.2 (closing run of 4bafca3) |
|---|---|---|---|
| setup, `func` and `sleep`, SS / TT / FF | WNS at least 0 | +21.7 / +125.7 / +175.3 ps, TNS 0 | +25.4 / +120.1 / +169.5 ps, TNS 0 |
| setup, `shift` (100 MHz), SS | WNS at least 0 | +3,277.2 ps | +3,261.2 ps |
| hold, every mode, SS / TT / FF | at least 0 | +35.0 / +17.6 / +9.2 ps | +41.8 / +25.4 / +16.7 ps |
| clock latency (sign-off, mean at registers, SS) | port skew 50 ps | `clk` 260 ps, `axil_clk` 136 ps, skew 47.7 ps, port skew 15.1 ps in `func` (29.8 ps in `shift`) | `clk` 267 ps, `axil_clk` 148 ps, skew 56.3 ps, port skew 26.9 ps |
| insertion delay, macro pins included (own check, SS) | `clk` 350 ps, `axil_clk` 420 ps | `clk` 313.7 ps (macro pins 305.4), `axil_clk` 151.2 ps; port registers spread 18.4 ps and 2.8 ps about their means | `clk` 330.1 ps, `axil_clk` 160.4 ps |
| clock slew at the registers, TT | at most 60 ps | 29.4 ps | 34.7 ps |
| static IR drop at 1.0 times the workload's power | 2.4% each | VDD_SW 2.07%, VSS 1.86%, VDD_AON 1.37% | VDD_SW 2.07%, VSS 1.86%, VDD_AON 1.35% |
| power of the workload's steady state (TT) | | 81.75 mW, of which macros 74.02 mW | 81.82 mW |
| DRC, LVS, routing | no class beyond a stock block's | 0 violations in each of 41 draws, which together judged 239 of 247 windows (8 left); LVS 0 shorts, 0 opens; 0 router violations, 0 overflow | 0 in each of 43 draws (231 of 247 windows) |
| cells | at most 100,000 (estimate 50,000) | 30,623 synthesized (sign-off's count), 41,322 placed and routed | 30,578, 42,542 |
| outline (locked goal) | die at most 22,950 um2 | 185.166 x 123.930 um = 22,948 um2 (frozen); 60.4% final | the same; 61.0% final |
| `FIGURE mb_cycles` (workload) | at most 128 | 85.95 | 85.95 |
| fixed-length, Exp-Golomb, table-coded fields per 100 cycles | 99, 49, 49 | 100.00, 100.00, 50.00 | the same |
| coefficients per 100 cycles per lane | at least 95 | 783.67 / 8 = 97.96 | the same |
| coverage of lines and branches | at least 90% | 99.42%, 98.43% | the same |
| mutants caught, all / control logic | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (default draw) | 27 of 30, 18 of 20 |
| gate-level runs, faults of this design | all pass; each fails a check | 24 of 24; 4 of 4 in the closing run (two more only at release) | the same |
| own checks: reset, scan shift, sleep simulation, isolation, UPF, SLVT share | | PASS; 16 chains (127, 16, 527, 13 x 528 flops), 0 wrong bits; 291 clamps; UPF: 102,557 instances on their domains' supplies; SLVT 14.2% | PASS; the same chains; 101,312 instances; SLVT 14.7% |
| hand-off views (own check) | models within 20 ps (`clk`), 40 ps (`axil_clk`) | PASS at SS, TT and FF (1,032 figures each); worst port figure 12.3 ps | PASS; 3.5 ps |

Every release 1.3 figure comes from the closing run. The SRAM macros have typical views only, so timing, power
and drop are estimates.

## Release 2.0.2: the derivative vld_wide

`vld_wide` is the block's first derivative, for the next SoC: twice the microcode (1,024 x 64 in four
fakeram_256x64) and a 256-bit above-row context (512 x 256 in four fakeram_256x128), sixteen macros in all,
on an outline of its own (229.068 x 153.630 um). With them it decodes every H.264 P macroblock type
(P_L0_L0_8x16, P_8x8 and P_8x8ref0 with every sub-macroblock type, besides those of `vld`) with up to 16
active references, I_PCM in I and P slices, and checks MPEG-2 header units for stray start codes. Still
unsupported, with status 1: B, SP and SI slices, CABAC, the 8x8 transform, field and MBAFF coding, H.264 chroma
formats other than 4:2:0, weighted prediction, reference list modification, adaptive reference marking and
scaling matrices. Its ports, modes, budgets and peak workload are `vld`'s; `UC_ADDR` is [9:0] and `ID` reads
0x564C5702. The derivative's own files stand whole under wide/ and tests/cases/wide/, and make lays them over
the block's sources in build/wide/src. Its documents are the derivative's specification
(doc/specification_wide.rst), floorplan note (doc/floorplan_wide.rst) and integration notes
(doc/integration_wide.rst).

Release 2.0.2 is the same commit as release 1.3, 29a1447. It carries the mend of the held header
records into the derivative (wide/rtl/vld_mv.sv) and is placed and routed again from its tree with release
2.0.1's floorplan, flow and clock tree, which needed no change. Its bench, wide/tb/vld_wide_tb.sv, is locked,
so its tests of the mends stand in the extra bench wide/tb/vld_wide_extra_tb.sv, which `tb/run.sh --extra` in
the derivative's tree and CI run. The closing run of commit c061f1c gave SIGNOFF PASS at `vld_wide` (29
checks) with every own check, and `signoff run signoff/vld_wide.toml --release` on commit 29a1447, after that
build, gave **SIGNOFF PASS** at the release bars (30 checks passed, with the lock, the record check, 44 of 44,
the goals and all five faults).

| target | limit | release 2.0.2 (closing run of c061f1c) | release 2.0.1 (closing run of 4bafca3) |
|---|---|---|---|
| setup, `func` and `sleep`, SS / TT / FF | WNS at least 0 | +26.2 / +145.6 / +199.1 ps, TNS 0 | +31.8 / +135.5 / +191.6 ps, TNS 0 |
| setup, `shift` (100 MHz), SS | WNS at least 0 | +3,412.0 ps | +3,615.5 ps |
| hold, every mode, SS / TT / FF | at least 0 | +45.3 / +28.4 / +15.2 ps | +37.2 / +25.2 / +16.2 ps |
| clock latency (sign-off, mean at registers, SS) | port skew 50 ps | `clk` 238 ps, `axil_clk` 239 ps, skew 26.5 ps, port skew 10.4 ps in `func` (15.1 ps in `shift`) | `clk` 231 ps, `axil_clk` 238 ps, skew 28.2 ps, port skew 13.9 ps |
| insertion delay, macro pins included (own check, SS) | `clk` 350 ps, `axil_clk` 420 ps | `clk` 229.8 to 273.8 ps, `axil_clk` 254.7 to 257.7 ps; port registers spread 7.4 ps and 1.7 ps about their means | `clk` 236.0 to 267.6 ps, `axil_clk` 252.1 to 255.3 ps |
| clock slew at the registers, TT | at most 60 ps | 31.4 ps | not recorded |
| hold buffers in the final layout | | 5,962 (483.4 um2) | 5,894 (474.9 um2) |
| static IR drop at 1.0 times the workload's power | 2.4% each | VSS 2.06%, VDD_SW 1.79%, VDD_AON 1.27% | VSS 2.06%, VDD_SW 1.79%, VDD_AON 1.13% |
| power of the workload's steady state (TT) | | 101.40 mW, of which macros 93.31 mW | 101.63 mW |
| DRC, LVS, routing | no class beyond a stock block's | 0 violations in the closing run's draw (50 of 368 windows); LVS 0 shorts, 0 opens; 0 router violations | the same, on release 2.0.1's layout |
| cells | at most 80,000 | 33,810 synthesized, 45,376 placed (sign-off's count) | 33,259, 46,021 |
| outline (locked goal) | die at most 35,200 um2 | 229.068 x 153.630 um = 35,192 um2 (frozen); 57.5% final | the same; 57.7% final |
| `FIGURE mb_cycles` (workload) | at most 128 | 85.95 | 85.95 |
| fixed-length, Exp-Golomb, table-coded fields per 100 cycles | 99, 49, 49 | 100.00, 100.00, 50.00 | the same |
| coefficients per 100 cycles per lane | at least 95 | 783.67 / 8 = 97.96 | the same |
| coverage of lines and branches | at least 90% | 99.44%, 98.48% | the same |
| mutants caught, all / control logic | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (default draw) | the same |
| gate-level runs, faults of this design | all pass; each fails a check | 24 of 24; 3 of 3 in the closing run (two more only at release) | the same |
| own checks: reset, scan shift, sleep simulation, isolation, UPF, SLVT share | as `vld` | PASS; 16 chains (128, 18, 595 and 596 flops), 0 wrong bits; 292 clamps; UPF: 131,452 instances on their domains' supplies; SLVT 16.1% | PASS; the same chains; 129,417 instances; SLVT 16.5% |
| hand-off views (own check) | models within 20 ps (`clk`), 40 ps (`axil_clk`) | PASS at SS, TT and FF (1,032 figures each); worst port figure 10.9 ps | PASS; 6.2 ps |

Every release 2.0.2 figure comes from the closing run of commit c061f1c.

![Placement of the derivative](doc/placement_wide.png)

The derivative's placement by unit, coloured as above (`make wide-picture`). The context banks stand on the
south edge west of the always-on area, and the four microcode macros in one row of the always-on area as two
facing pairs, each across its own fetch channel. What stands in each context channel, and why, is in the
floorplan note.

## Earlier releases

Release 1.2 (`vld`) and release 2.0.1 (`vld_wide`) are commit afb5117, the design, flow and checks of commit
4bafca3. They mend five defects of releases 1.1 and 2.0 (a unit-end record rewritten under back-pressure,
LOOP counts cut to 16 bits, a refused commit answered OKAY across `rst_n`, an extra UNSUPPORTED event, and
the MPEG-2 chroma matrices), deliver a UPF written from the final netlist, and lay both levels out again.
`signoff run signoff/vld.toml --release` and `signoff run signoff/vld_wide.toml --release` on that commit gave
SIGNOFF PASS (30 checks each, the records 25 of 25 and 44 of 44, all six and five faults). Its record is
runs/release_1.2.rst.

Release 2.0 (`vld_wide`) is commit 9614722, the design, flow and checks of commit a0842ec. `signoff run
signoff/vld_wide.toml --release` on that commit gave SIGNOFF PASS (30 checks, the record 44 of 44 and all five
faults). Since its first full pass the clock tree had changed (commit 3a9b987): the always-on registers of
`clk` and the macro clock buffers hang where their read arrivals come nearest the switched registers' mean,
and `axil_clk` passes a chain of seven buffers at its port. Its record is runs/release_2.0.rst, with the 43 DRC
draws over all 368 windows of its layout.

Release 1.1 (`vld_eco`) is commit f50cc54: a functional ECO on release 1.0's routed database that decodes
every H.264 `level_prefix` up to 19, with `ID` 0x564C4402. Its sign-off configuration signoff/vld_eco.toml
has a frozen table against release 1.0's layout and the ECO's own goals: at most 400 cells added, 400
removed, 100 resized, none moved and 1,200 nets routed again. The ECO added 1,458 cells, resized 229 and
routed 3,222 nets again, so it misses three of these goals, and each miss stands in signoff/pending with its
figure and cause. Release 1.1 is therefore not signed off against its goals. Its release run gave SIGNOFF
PASS against goals that had been raised after its layouts (2,000, 400, 400, 0 and 4,186), and no run has
judged it against the restored ones, since its ECO runs only at commit 5b79f1f. Its record is
runs/eco_1.1.rst, with the 43 DRC draws over all 247 windows of its layout.

![Placement of the ECO against release 1.0](doc/placement_eco.png)

The ECO's placement: cells that it added red, release cells that it resized blue, release cells grey; no
release cell moved.

Release 1.0 (`vld`) is commit a22f540, the design, flow and checks of commit 581e188. `signoff run
signoff/vld.toml --release` on that commit gave SIGNOFF PASS (30 checks, the record, the goals and all four
faults). Its record is runs/release_1.0.rst, with its figures.

## Status

Release 1.3 (`vld`) and release 2.0.2 (`vld_wide`), closed:

- The MBEND capture of the motion-vector unit waits for the record path to be idle, in rtl/ and wide/rtl/
  (commit ad4d6b4), so a held header record is no longer rewritten by a following MBEND; the specification
  (section Motion-vector unit) says that a following MBEND waits for the earlier records, and design review
  row 80 gives the case.
- Cases `held_headers` and `held_headers_mpeg2` at both levels (commit 6355a9c), run by `backpressure` in the
  block's bench and in the derivative's extra bench under holds of 200 to 2,000 cycles; each fails on the
  sources before the mend (record 4 of `held_headers`, macroblock 8's header sent as macroblock 9's) and
  passes after it (runs/release_1.3.rst, Tests).
- The block laid out again with a FIFO channel at 45% density and the repairs' price of area set from the
  first layout's overflow and setup (commit c061f1c); the derivative laid out again with its flow unchanged.
- The closing run on a clean checkout of commit c061f1c: SIGNOFF PASS at both levels in every mode, with
  every own check and the hand-off views with their check.

Release 1.2 (`vld`) and release 2.0.1 (`vld_wide`), closed:

- The four RTL mends in rtl/ and wide/rtl/ (commit 0ff8fab): the unit-end record's capture waits for the
  record path, LOOP counts are 32 bits in both copies of the loop stack, the register file keeps a commit's
  refusal as seen with the acknowledge, and the unit-end events follow the record's sent status.
- The MPEG-2 matrix routine of both images (commit caa1852), within their word counts; the images are named
  in the firmware notes.
- A test for each mend in the block's bench (cases in tests/cases/, the long counts in the run `long_counts`)
  and in the derivative's extra bench (cases in tests/cases/wide/), each seen to fail on the sources before
  the mends (commit d14b440) and to pass after them (runs/release_1.2.rst, Tests).
- The hand-off UPF written from the final netlist and DEF, and the own check `make upf-check` that loads it
  against vld_pg.v, seen to fail on the UPF as delivered before and on tests/cases/bad_upf.sed
  (`make test-upf-check`).
- Release 1.1's change folded into the sources and the block laid out whole from them; the scan chains
  balanced within one flop at both levels; the placement density and the clock tree's cluster span set from
  the global route and clock slew found on the first layout (runs/release_1.2.rst, Layout of the block).
- The ECO's goals of signoff/vld_eco.toml restored to those set before its layouts, and its three misses
  listed in signoff/pending with their figures and causes.
- The documents: two false sentences corrected and the rules that a reader of the interface had to guess
  stated ("VLD specification", "VLD interface", "Stream and result formats" and the derivative's
  specification), and the mends described as they now stand.
- The closing run on a clean checkout of commit 4bafca3 with every own check, and the hand-off views with
  their check at both levels; the integration notes at the releases' figures.

Releases 1.3 and 2.0.2, open:

- DRC of `vld`: the 41 draws of `make drc-draws` (seeds chosen on this layout, run on a working build equal to
  the closing run's by DEF and GDS hash) each gave PASS with no marker beyond the stock classes, and together
  judged 239 of the 247 windows; the window tally fails with 8 left, six of them 86 to 100% under macros and
  two free of macros (windows 18,0 and 17,1), which none of 139 seeds drew (runs/release_1.3.rst, DRC
  windows). DRC of `vld_wide`: the closing run's draw only (50 of 368 windows, PASS); `make wide-drc-draws`,
  whose seeds were chosen on release 2.0's layout, was not run on this layout.
- The hand-off views agree with the block's own timing within 12.3 ps (`vld`) and 10.9 ps (`vld_wide`) on
  the stream's `tkeep` setup, within the check's 20 ps but looser than release 1.2's 3.5 ps; the cause was not
  looked into.
- The tests do not exercise a rewrite of `send_modes`, since no case sends the intra mode record after a
  held header, and the count of holds with a header waiting is inferred at the ports.
- `ID` reads as in releases 1.1 and 2.0, so software cannot tell releases 1.2, 1.3, 2.0.1 and 2.0.2 from them
  by a register.
- The unit-end record's macroblock count and MB_COUNT are 16 bits by format, so a slice of more than 65,535
  macroblocks reports its count modulo 65,536, and only the number of records shows a cut run.
- The block's tree skew at sign-off is 47.7 ps (release 1.0's layout: 35.3 ps), which no limit judges; its
  port skew is 15.1 ps against 50. The unit clock gates' own clock pins were not measured on this layout.
- The AXI4-Lite monitors of both benches were narrowed so that a ready raised before `rst_n` fell may take its
  transfer, as the interface allows; neither narrowed monitor has been seen to fail on a bad input.
- The block's long cases run in `long_counts`, outside the sign-off's twelve runs, so the sign-off's mutants
  and gate-level runs do not see them; the derivative's run in its extra bench, likewise outside its
  sign-off.
- Release 1.1 (`vld_eco`) misses three of its restored ECO goals (signoff/pending) and is not built at this
  commit; its ECO runs at commit 5b79f1f.

Release 1.0, closed:

- Specification, interface, formats, firmware, model and design review documents; the reference model, the
  assembler, the instruction-set simulator, both firmware images, the instruction-set image and the stream
  generators, including the damaged-stream generator.
- The RTL of the whole block at full size with `COEF_LANES` = 8. The RTL was frozen at commit 687a936; later
  RTL changes (commits 3b836ab and 20170ce) each cite their finding in the review table (rows 23 to 46).
- Result records for reconstruction: a parameter record (kind 4) ahead of each slice and quantiser matrix
  records (kind 5), reviewed from the statement of work and the specification before they were built.
- Truncated units, invalid residual codes and out-of-range fields end with status 2 in both formats, with the
  block and the model agreeing on three damaged-stream cases (723 units) and the directed cases.
- The bench `vld_tb` with twelve sign-off runs, including `damaged` and `isa`; all throughput goals; coverage;
  every mutant draw (seeds 1 to 5 and the default) over both bars on release 1.0 (runs/mutant_draws.rst); unit
  benches and a random-start run in CI.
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
  faults; SIGNOFF PASS at both levels in its closing run, with every own check and the hand-off views' check
  on the ECO's layout. Setup closed at +0.5 ps and hold at +2.4 ps, after fourteen layouts (runs/eco_1.1.rst).
  Its goals are now those set before its layouts, which it misses in three figures (signoff/pending).
- The timing record names the path that the hold buffers on the branch loop's fetch path serve. The releases
  are named by their commits.
- The release run of release 1.1, commit f50cc54: SIGNOFF PASS at the release bars, against the goals as
  they then stood.
- The DRC deck judged every one of the release 1.1 layout's 247 windows, in 43 draws (the closing run's and
  seeds 16 to 410), each PASS with no marker beyond the stock classes; the draws and the windows each added
  are in runs/eco_1.1.rst, DRC windows.

Releases 1.0 to 1.3, open:

- Releases 1.0 to 1.3: stray start codes inside MPEG-2 header units are passed over, not checked: the check
  needs 4 words and the MPEG-2 image uses 512 of 512 (the H.264 image 492). The formats give the outcome at
  the ports. The derivative `vld_wide` checks them.
- MPEG-2 decodes at about 160 cycles a macroblock on the mpeg2 case (143 before the new checks and records),
  bound by the block decoder; no goal covers MPEG-2, whose levels need far less than 8K60.
- Releases 1.0 to 1.3: H.264 P macroblocks are limited to those whose bottom row carries one vector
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

Release 2.0 (vld_wide), open; each item holds for releases 2.0.1 and 2.0.2 too, and the figures are those of release
2.0's layout:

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
                     # of the placed netlist, the early sign-off, the unit benches, a random-start run and
                     # the bench's long run; for vld_wide its lock, design, bench, coverage and mutants,
                     # model self-test, firmware check, motion-vector unit bench, flow through placement with
                     # its failing-input checks, proof of the placed netlist and early sign-off (about 20
                     # minutes)
    tb/run.sh        # the thirteen bench runs in Verilator: the sign-off's twelve and long_counts
    make signoff     # the block from synthesis to GDS, its hand-off views, its sign-off in every mode and
                     # the project's own checks; then the derivative (make wide-signoff)
    make handoff     # the block's hand-off views under build/handoff/, their check and the UPF check
    make upf-check   # the hand-off UPF loaded against the supply netlist (test-upf-check: its bad inputs)
    make test-checks # each own check on its bad input
    make drc-draws   # the 41 DRC draws on the block's layout, DRC_LANES=4 side by side, and the windows they judged
    make lanes       # synthesis at four and at eight coefficient lanes
    make wide-signoff # vld_wide from its tree to GDS, its sign-off in every mode, its hand-off views and its
                     # own checks
    make wide-handoff # the derivative's hand-off views under build/wide/build/handoff/ and their check
    make wide-test-check-views # the view check on the derivative's bad views (tests/cases/wide/bad_views.txt)
    make wide-drc-draws # the 43 DRC draws on the derivative's layout, WIDE_DRC_LANES=4 side by side, and the windows they judged
    make wide-check-clock-groups # clock arrivals by group of sinks on the derivative's layout (a report)
    python3 scripts/wide_cycles.py --out DIR # the cycle probe of P macroblocks and pairs (doc/specification_wide.rst, Cycles)
    make wide-source # the derivative's tree in build/wide/src, whose tb/run.sh runs vld_wide_tb

The sign-off is the installed `signoff` command, which the project needs and does not contain; only its
verdict SIGNOFF PASS means signed off. The project also needs Verilator, Yosys, OpenROAD, KLayout and Python 3,
and the synthesis, layout, simulation and equivalence tools listed in tools/README.rst, the only place that
names them. `build/` may be a link to a cache folder, and every result is rebuilt from committed files by
`make signoff`. The ECO of release 1.1 (`make eco-layout`, flow/eco.mk) is not included by the Makefile; it
runs at commit 5b79f1f.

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
| Runs | runs/ (closure.rst, release_1.0.rst, eco_1.1.rst, mutant_draws.rst, wide_first_pass.rst, mutant_draws_wide.rst, release_2.0.rst, release_1.2.rst, release_1.3.rst, runs.csv) |
| Tools | tools/README.rst |
