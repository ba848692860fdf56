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

## Release 1.0

Release 1.0 is commit a22f540: the design, flow and checks of commit 581e188 with the documents
and records of its closing run. `signoff run signoff/vld.toml --release` on that commit, after `make signoff`
on a clean checkout, gave **SIGNOFF PASS** (30 checks passed, with the record check against runs/signoff.csv,
the goals and all four faults of this design; frozen, antenna, rebuilt and levels not applicable). The run
record is runs/release_1.0.rst. Integration takes the block from this repository: `make handoff` builds the
views, the integration notes (doc/integration.rst) give what the top level must do and may rely on, and
tools/README.rst names the tools that run each step.

## Targets and results

All figures below come from the closing run, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 581e188 (synthesis to GDS, hand-off views, the whole sign-off and the project's own checks), unless the
row names another run. Its verdict is **SIGNOFF PASS** (29 checks passed; frozen, antenna,
rebuilt, levels and record not applicable), and every own check passed. Later commits change only documents and run
records; the release run of commit a22f540 gave the same figures. Timing is at the slow (SS), typical and
fast (FF) corners with extracted parasitics and 5% OCV; the SRAM macros have a typical view only, with a 10% derate, so their timing, power and drop are estimates.

| target | limit | measured |
|---|---|---|
| setup, `func` and `sleep`, SS / TT / FF | WNS at least 0 | +18.7 / +114.2 / +168.7 ps, TNS 0 |
| setup, `shift` (100 MHz), SS | WNS at least 0 | +3,607.5 ps |
| hold, every mode, SS / TT / FF | at least 0 | +45.3 / +26.3 / +15.3 ps |
| clock latency (sign-off, mean at registers, SS) | | `clk` 268 ps, `axil_clk` 142 ps, skew 35.3 ps, port skew 21.3 ps (limit 50 ps) |
| insertion delay, macro pins included (own check, SS) | `clk` 350 ps, `axil_clk` 420 ps | `clk` 313.5 ps (macro pins 282.7), `axil_clk` 156.7 ps; port registers within 21.5 ps and 1.5 ps of their means (2.2% and 0.1% of the period) |
| static IR drop at 1.0 times the workload's steady-state power | 2.4% each (3% at 1.25 times) | VDD_SW 2.07%, VSS 1.86%, VDD_AON 1.37% |
| power of the workload's steady state (TT) | | 81.88 mW, of which macros 74.03 mW (2 mW each added) |
| DRC, LVS | no class beyond a stock block's | 0 violations; LVS connections traced, macros as black boxes |
| routing | M1 to M7 signal | 0 router violations, 0 overflow |
| SLVT share (own check) | at most 32% of cells | 12.9% of 40,590 cells |
| cells | at most 100,000 (estimate 50,000) | 30,136 synthesized, 40,590 placed and routed |
| outline (locked goal) | die at most 22,950 um2, 3:2 at 52% | die 185.166 x 123.930 um = 22,948 um2 (frozen); 52.5% at the floorplan, 60.2% final |
| `FIGURE mb_cycles` (workload) | at most 128 | 85.95 |
| fixed-length fields per 100 cycles | at least 99 | 100.00 |
| Exp-Golomb fields per 100 cycles | at least 49 | 100.00 |
| table-coded fields per 100 cycles | at least 49 | 50.00 |
| coefficients per 100 cycles per lane | at least 95 | 783.67 / 8 = 97.96 |
| coverage of lines and branches | at least 90% | 99.4%, 98.3% |
| mutants caught, all / control logic | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (default draw); draws 1 to 5 in runs/mutant_draws.rst |
| gate-level runs, synthesized and final netlist | all pass from four starts | 24 of 24 |
| faults of this design | each fails a check | 2 of 2 in the closing run, 4 of 4 in the release run |
| four-state reset check (own) | no control output unknown | 3,744 control-output samples known, synthesized and final netlists |
| scan shift through every chain (own) | every bit back | 16 chains (126, 16, 13 x 524, 515 flops), 0 wrong bits |
| sleep simulation of the final netlist (own) | outputs and always-on flops known, a slice after wake matches | 0 unknown output or always-on flop samples over 145 cycles asleep; the short slice after wake gave its 192 beats and 11 records with no firmware reload |
| isolation (own) | every switched output through a clamp that the UPF names | 291 crossings of the final netlist, each through one of the 291 clamps of the UPF |
| hand-off views (own) | timing models within 2% of the period of the block's timing; abstract as the DEF | SS, TT and FF models within the limit (1,032 port and clock figures each); abstract, GDS merge and supply netlist as the DEF |
| IR maps of VDD_AON, VDD_SW, VSS (own) | maps from the sign-off drop data | doc/ir/ |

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

Open:

- Stray start codes inside MPEG-2 header units are passed over, not checked: the check needs 4 words and the
  MPEG-2 image uses 512 of 512 (the H.264 image 492). The formats give the outcome at the ports.
- MPEG-2 decodes at about 160 cycles a macroblock on the mpeg2 case (143 before the new checks and records),
  bound by the block decoder; no goal covers MPEG-2, whose levels need far less than 8K60.
- H.264 P macroblocks are limited to those whose bottom row carries one vector (P_L0_16x16, P_L0_L0_16x8,
  P_Skip), four reference pictures and 4:2:0, because a 64-bit above-row context entry holds one bottom-row
  vector; other types end with the unsupported status. This limit is open for the architects.
- An H.264 level_prefix of 18 or more gives status 2, although such a prefix can code valid levels up to
  31,201; MPEG-2 codes that only B.14 holds decode as B.14 in a B.15 block, not flagged. Both are written in
  the formats.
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
  stock markers (about 95,600 in 15 rules) are not judged by the sign-off, and LVS traces metal to the cells'
  pins with the macros as black boxes, since ASAP7 has no LVS deck.

## How to test

    .ci/run          # what CI runs on a clean checkout: make ci
    make ci          # model and firmware checks, generated files, sign-off of the design, bench, coverage
                     # and mutants, the flow through placement with its failing-input checks, equivalence
                     # of the placed netlist, the early sign-off, the unit benches and a random-start run
                     # (about 20 minutes)
    tb/run.sh        # the twelve bench runs in Verilator
    make signoff     # synthesis to GDS, the hand-off views, the whole sign-off in every mode and the
                     # project's own checks
    make handoff     # the hand-off views under build/handoff/ and their check (doc/integration.rst lists them)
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
| Runs | runs/ (closure.rst, release_1.0.rst, mutant_draws.rst, runs.csv) |
| Tools | tools/README.rst |
