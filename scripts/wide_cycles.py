#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# PROBE
# Each cycle counts once, by what the sequencer's issue stage does in it: what it issues, or the first
# reason in this order that holds it. A slice is timed as the bench times fw_timing, from the second
# macroblock's header record to the thirty-second's, and also to the thirty-first's, which spans whole pairs.
CLASSES = [
    ("field_issue", "field decode", "a field command issues"),
    ("blocking_issue", "field decode", "IMODES, RESID, PCM or NEXTUNIT issues"),
    ("wait_blocking", "field decode", "waits for IMODES, RESID or PCM to finish"),
    ("operand_field", "field decode", "an operand waits for a field result"),
    ("unit_waits_field", "field decode", "a unit command waits for fields in flight"),
    ("frontend_busy", "field decode", "a field command waits for the front end"),
    ("instruction_issue", "dispatch", "an ALU, branch, jump or loop instruction issues"),
    ("unit_issue", "dispatch", "MBSTART, MBEND, MVSKIP or RECORD issues"),
    ("unit_handshake", "dispatch", "MBSTART, MBEND or MVSKIP is taken by the units"),
    ("wait_field_branch", "dispatch", "a branch or dispatch waits for its field"),
    ("wait_alu_branch", "dispatch", "a branch or dispatch waits for its ALU result"),
    ("operand_alu", "dispatch", "an operand waits for an ALU result"),
    ("unit_waits_alu", "dispatch", "a unit command waits for ALU results"),
    ("redirect", "dispatch", "redirect after a jump, call, return or loop"),
    ("fetch", "dispatch", "no instruction fetched yet"),
    ("mvd_issue", "prediction", "MVD issues"),
    ("mvd_handshake", "prediction", "MVD is taken by the motion-vector unit"),
    ("unit_prediction", "prediction", "a unit command waits for a prediction"),
    ("unit_records", "record issue", "a unit command waits while records are sent"),
    ("unit_coef", "waits", "MBSTART waits for a free store half (drain)"),
    ("unit_context", "waits", "MBSTART waits for the context load"),
    ("unit_mv_other", "waits", "the motion-vector unit is busy otherwise"),
    ("unit_fe", "waits", "a unit command waits for the front end's engine"),
    ("boundary", "waits", "the sequencer is at a unit boundary"),
    ("other", "waits", "none of the above"),
]
OCCUPANCY = [
    ("fe_active", "the front end decodes a field"),
    ("mv_vector", "the motion-vector unit predicts (MVD to its prediction)"),
    ("mv_records", "the motion-vector unit sends records"),
    ("context_load", "the context loader reads"),
    ("fields", "field commands issued"),
    ("instructions", "instructions issued"),
    ("records", "records sent"),
]
GROUPS = ["field decode", "dispatch", "prediction", "record issue", "waits"]

PROBE = r"""
  // CYCLE ACCOUNTING PROBE
  localparam int PROBE_CLASSES = @CLASSES@;
  localparam int PROBE_OCCUPANCY = @OCCUPANCY@;
  localparam int PROBE_MARKS = 64;
  longint probe_total [PROBE_CLASSES + PROBE_OCCUPANCY];
  longint probe_mark [PROBE_MARKS][PROBE_CLASSES + PROBE_OCCUPANCY];
  int probe_headers = 0;
  int probe_slice = 0;
  string probe_case = "";
  logic [1:0] probe_held = 0;
  logic [31:0] probe_field_rd = 0;
  logic probe_fields_in_flight;
  logic probe_operand_field;
  int probe_class;

  initial begin
    foreach (probe_total[i]) probe_total[i] = 0;
  end

  always_comb begin
    probe_fields_in_flight = (dut.u_core.u_seq.tag_count != 0) | dut.u_core.u_seq.field_valid |
                             dut.u_core.u_seq.fe_cmd_valid;
    probe_operand_field = (dut.u_core.u_seq.reads_ra & dut.u_core.u_seq.pending[dut.u_core.u_seq.ra] &
                           probe_field_rd[dut.u_core.u_seq.ra]) |
                          (dut.u_core.u_seq.reads_rb & dut.u_core.u_seq.pending[dut.u_core.u_seq.rb] &
                           probe_field_rd[dut.u_core.u_seq.rb]) |
                          ((dut.u_core.u_seq.reads_rd | dut.u_core.u_seq.writes_rd) &
                           dut.u_core.u_seq.pending[dut.u_core.u_seq.rd] & probe_field_rd[dut.u_core.u_seq.rd]);
  end

  always_comb begin
    probe_class = @OTHER@;
    if (dut.u_core.u_seq.issue) begin
      if (dut.u_core.u_seq.is_blocking) probe_class = @blocking_issue@;
      else if (dut.u_core.u_seq.is_field) probe_class = @field_issue@;
      else if (dut.u_core.u_seq.op == vld_pkg::OP_MVD) probe_class = @mvd_issue@;
      else if (dut.u_core.u_seq.is_unit) probe_class = @unit_issue@;
      else probe_class = @instruction_issue@;
    end else if (dut.u_core.u_seq.at_boundary) begin
      probe_class = @boundary@;
    end else if (dut.u_core.u_seq.hold) begin
      probe_class = (probe_held == 2) ? @wait_blocking@ : (probe_held == 1) ? @wait_field_branch@ : @wait_alu_branch@;
    end else if (dut.u_core.u_seq.redirect_pending) begin
      probe_class = @redirect@;
    end else if (dut.u_core.u_seq.ucmd_valid) begin
      if (!dut.u_core.u_seq.ucmd_ready_coef) probe_class = @unit_coef@;
      else if (!dut.u_core.u_seq.ucmd_ready_mv) begin
        if (dut.u_core.u_mv.main_state == 3'd2) probe_class = @unit_records@;
        else if (dut.u_core.u_mv.main_state == 3'd1 || dut.u_core.u_mv.h264_busy) probe_class = @unit_prediction@;
        else if (dut.u_core.u_mv.load_state != 2'd0 || dut.u_core.u_seq.ucmd_op == vld_pkg::OP_MBSTART)
          probe_class = @unit_context@;
        else probe_class = @unit_mv_other@;
      end else if (!dut.u_core.u_seq.ucmd_ready_fe) probe_class = @unit_fe@;
      else if (dut.u_core.u_seq.ucmd_op == vld_pkg::OP_MVD) probe_class = @mvd_handshake@;
      else probe_class = @unit_handshake@;
    end else if (!dut.u_core.u_seq.head_valid) begin
      probe_class = @fetch@;
    end else if (dut.u_core.u_seq.hazard) begin
      probe_class = probe_operand_field ? @operand_field@ : @operand_alu@;
    end else if (dut.u_core.u_seq.needs_empty && !dut.u_core.u_seq.empty) begin
      probe_class = probe_fields_in_flight ? @unit_waits_field@ : @unit_waits_alu@;
    end else if (dut.u_core.u_seq.is_field && !dut.u_core.u_seq.field_can_issue) begin
      probe_class = @frontend_busy@;
    end
  end

  always @(posedge clk) begin
    if (probe_case != case_name) begin
      probe_case = case_name;
      probe_slice = 0;
      probe_headers = 0;
    end
    if (check_on && m_axis_rec_tvalid && m_axis_rec_tready) begin
      if (m_axis_rec_tdata[95:92] == 4'h1) begin
        if (probe_headers < PROBE_MARKS) probe_mark[probe_headers] = probe_total;
        probe_headers++;
      end
      if (m_axis_rec_tdata[95:92] == 4'hF) begin
        if (probe_headers == 33) begin
          for (int last = 31; last <= 32; last++) begin
            string line;
            line = $sformatf("PROBE %s slice %0d window 1 %0d cycles %0d", case_name, probe_slice, last,
                             cycle_of_window(last));
            for (int i = 0; i < PROBE_CLASSES + PROBE_OCCUPANCY; i++) begin
              line = {line, $sformatf(" %0d", probe_mark[last][i] - probe_mark[1][i])};
            end
            $display("%s", line);
          end
          probe_slice++;
        end
        probe_headers = 0;
      end
    end
    if (dut.u_core.u_seq.issue && dut.u_core.u_seq.holds) begin
      probe_held <= dut.u_core.u_seq.is_blocking ? 2'd2 : dut.u_core.u_seq.is_field ? 2'd1 : 2'd0;
    end
    if (dut.u_core.u_seq.issue && dut.u_core.u_seq.writes_rd) begin
      probe_field_rd[dut.u_core.u_seq.rd] <= dut.u_core.u_seq.is_field;
    end
    probe_total[probe_class]++;
    if (dut.u_core.u_fe.active) probe_total[PROBE_CLASSES + 0]++;
    if (dut.u_core.u_mv.main_state == 3'd1) probe_total[PROBE_CLASSES + 1]++;
    if (dut.u_core.u_mv.main_state == 3'd2) probe_total[PROBE_CLASSES + 2]++;
    if (dut.u_core.u_mv.load_state != 2'd0) probe_total[PROBE_CLASSES + 3]++;
    if (dut.u_core.u_seq.issue && dut.u_core.u_seq.is_field) probe_total[PROBE_CLASSES + 4]++;
    if (dut.u_core.u_seq.issue) probe_total[PROBE_CLASSES + 5]++;
    if (m_axis_rec_tvalid && m_axis_rec_tready) probe_total[PROBE_CLASSES + 6]++;
  end

  function automatic longint cycle_of_window(input int last);
    longint sum;
    sum = 0;
    for (int i = 0; i < PROBE_CLASSES; i++) sum += probe_mark[last][i] - probe_mark[1][i];
    return sum;
  endfunction

  task automatic run_prate();
    string name;
    name = "prate/pairs";
    void'($value$plusargs("prate_case=%s", name));
    decode_case(name, 0, 100);
  endtask

"""


def probe_text():
    names = [name for name, _, _ in CLASSES]
    text = PROBE.replace("@CLASSES@", str(len(CLASSES))).replace("@OCCUPANCY@", str(len(OCCUPANCY)))
    text = text.replace("@OTHER@", str(names.index("other")))
    for index, name in enumerate(names):
        text = text.replace("@%s@" % name, str(index))
    if re.search(r"@\w+@", text):
        raise SystemExit("wide_cycles: probe text has an unfilled name")
    return text


def patch_bench(path):
    """Adds the probe and the run prate to the bench copy; the runs already there are left as they are."""
    text = open(path).read()
    if "CYCLE ACCOUNTING PROBE" in text:
        return
    anchor = "\n  // RUNS\n"
    dispatch = '      "h264_p": run_h264_p();\n'
    if text.count(anchor) != 1 or text.count(dispatch) != 1:
        raise SystemExit("wide_cycles: %s lacks the places where the probe goes" % path)
    text = text.replace(anchor, "\n" + probe_text() + anchor[1:], 1)
    text = text.replace(dispatch, dispatch + '      "prate": run_prate();\n', 1)
    open(path, "w").write(text)


# RESULTS

def read_probes(log):
    rows = []
    pattern = re.compile(r"^PROBE (\S+) slice (\d+) window 1 (\d+) cycles (\d+) ((?:-?\d+ ?)+)$")
    for line in open(log):
        if not line.startswith("PROBE"):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise SystemExit("wide_cycles: unparsed probe line in %s: %s" % (log, line.strip()))
        counts = [int(value) for value in match.group(5).split()]
        if len(counts) != len(CLASSES) + len(OCCUPANCY):
            raise SystemExit("wide_cycles: probe line with %d counts in %s" % (len(counts), log))
        if sum(counts[:len(CLASSES)]) != int(match.group(4)):
            raise SystemExit("wide_cycles: classes do not add up to the window in %s" % log)
        rows.append(dict(case=match.group(1), slice=int(match.group(2)), last=int(match.group(3)),
                         cycles=int(match.group(4)), counts=counts))
    return rows


def read_slices(path):
    names = {}
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split()
            names[int(fields[0])] = dict(name=fields[1], vectors=int(fields[3]), references=int(fields[5]),
                                         bits=float(fields[7]))
    return names


def report(row, label, per):
    """Cycles of each class and group for `per` macroblocks of the window (1 for one, 2 for a pair)."""
    intervals = row["last"] - 1
    scale = per / intervals
    total = row["cycles"] * scale
    print("%s: %.2f cycles a %s (window of %d macroblocks)" % (label, total, "pair" if per == 2 else "macroblock",
                                                              intervals))
    groups = {group: 0.0 for group in GROUPS}
    for (name, group, meaning), count in zip(CLASSES, row["counts"]):
        groups[group] += count * scale
        if count:
            print("    %-18s %-13s %8.2f  %5.1f%%  %s" % (name, group, count * scale, 100.0 * count / row["cycles"],
                                                         meaning))
    for group in GROUPS:
        print("  %-13s %8.2f  %5.1f%%" % (group, groups[group], 100.0 * groups[group] / total))
    occupancy = row["counts"][len(CLASSES):]
    print("  alongside: " + ", ".join("%s %.2f" % (name, count * scale)
                                      for (name, _), count in zip(OCCUPANCY, occupancy)))


def main():
    parser = argparse.ArgumentParser(description="The derivative's macroblock cycles by class, from a copy of the "
                                     "bench with a cycle-accounting probe.")
    parser.add_argument("--out", required=True, help="build folder of one's own")
    parser.add_argument("--tree", help="a derivative tree already laid out (default: lay one out in OUT/tree)")
    parser.add_argument("--case", default="prate/pairs", help="case of the run prate, under the tree's cases")
    parser.add_argument("--no-run", action="store_true", help="report from the logs of the last run")
    parser.add_argument("--no-build", action="store_true", help="run the bench built last time in OUT")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    tree = os.path.abspath(arguments.tree) if arguments.tree else os.path.join(out, "tree")
    bench = os.path.join(out, "bench")
    logs = os.path.join(bench, "verilator")

    if not arguments.no_run:
        if not arguments.tree:
            subprocess.run(["rm", "-rf", tree], check=True)
            subprocess.run(["scripts/wide_source.sh", tree], cwd=ROOT, check=True)
        patch_bench(os.path.join(tree, "tb", "vld_wide_tb.sv"))
        environment = dict(os.environ, BENCH_BUILD=bench, BENCH_PLUSARGS="+prate_case=%s" % arguments.case)
        run = subprocess.run(["tb/run.sh"] + (["--no-build"] if arguments.no_build else []) + ["h264_p", "prate"],
                             cwd=tree, env=environment)
        if run.returncode:
            raise SystemExit("wide_cycles: the bench failed (logs in %s)" % logs)

    # fw_timing as h264_p plays it first: its seventh slice is P_8x8 of sixteen 4x4 sub-partitions
    timing = [row for row in read_probes(os.path.join(logs, "run.h264_p.log"))
              if row["case"] == "fw_timing" and row["last"] == 32]
    if len(timing) < 17:
        raise SystemExit("wide_cycles: %d timed slices of fw_timing in the h264_p run, not 17" % len(timing))
    report(timing[6], "h264_p, fw_timing slice 4x4_ref1", 1)

    slices = read_slices(os.path.join(tree, "tests", "cases", arguments.case, "slices.txt"))
    rows = [row for row in read_probes(os.path.join(logs, "run.prate.log")) if row["last"] == 31]
    if not rows:
        raise SystemExit("wide_cycles: no timed slice in the prate run")
    print()
    print("%-24s %8s %9s %10s %12s %12s" % ("slice", "vectors", "refs", "bits/mb", "cycles/mb", "cycles/pair"))
    for row in rows:
        info = slices.get(row["slice"], dict(name="slice%d" % row["slice"], vectors=0, references=0, bits=0.0))
        per_mb = row["cycles"] / 30.0
        print("%-24s %8d %9d %10.1f %12.2f %12.2f" % (info["name"], info["vectors"], info["references"],
                                                      info["bits"], per_mb, 2 * per_mb))
    for row in rows:
        info = slices.get(row["slice"], dict(name="slice%d" % row["slice"]))
        print()
        report(row, "prate, slice %s" % info["name"], 2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
