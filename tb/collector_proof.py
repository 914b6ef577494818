#!/usr/bin/env python3
"""Prove that two collector mutants change nothing the response path reads."""
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = ROOT / "rtl/lane/lane_collector.sv"
ALLOC = "slot_alloc && slot_free_index == SLOT_BITS'(s)"

# The package import is replaced by its values, which the formal front end
# needs as parameters.
PARAMETERS = """#(
  parameter int SLOTS = 8,
  parameter int LANE_BANKS = 4,
  parameter int WORD_BITS = 64,
  parameter int TAG_BITS = 5,
  parameter int ROW_BITS = 8,
  parameter int PAIR_BITS = 128
)"""

STATE_BLOCK = f"""      end else if ({ALLOC}) begin
        valid[s] <= 1'b1;
        arrived[s] <= 2'b00;
      end else begin
        if (read_take[s]) begin
          valid[s] <= 1'b0;
        end
        arrived[s] <= arrived[s] | landing[s];
      end"""

MITER = """module miter (
  input logic clk_core,
  input logic core_reset,
  input logic div_reset_core,
  input logic slot_alloc,
  input logic alloc_pair,
  input logic [1:0] alloc_mask,
  input logic [4:0] alloc_tag,
  input logic alloc_gen,
  input logic [7:0] alloc_row,
  input logic [3:0] return_valid,
  input logic [11:0] return_slot,
  input logic [255:0] return_data,
  input logic [7:0] read_take
);
  `define SIDE(x) \\
    logic x``_free_any; logic [2:0] x``_free_index; logic [7:0] x``_complete; \\
    logic [7:0] x``_pair; logic [15:0] x``_mask; logic [39:0] x``_tag; logic [7:0] x``_gen; \\
    logic [63:0] x``_row; logic [1023:0] x``_data; logic [7:0] x``_valid; logic [15:0] x``_arrived;
  `SIDE(a)
  `SIDE(b)
  `define CONNECT(x) \\
    .clk_core, .core_reset, .div_reset_core, .slot_free_any(x``_free_any), .slot_free_index(x``_free_index), \\
    .slot_alloc, .alloc_pair, .alloc_mask, .alloc_tag, .alloc_gen, .alloc_row, .return_valid, .return_slot, \\
    .return_data, .read_complete(x``_complete), .read_take, .slot_pair(x``_pair), .slot_mask(x``_mask), \\
    .slot_tag(x``_tag), .slot_gen(x``_gen), .slot_row(x``_row), .slot_data(x``_data), \\
    .probe_valid(x``_valid), .probe_arrived(x``_arrived)
  collector_original u_original (`CONNECT(a));
  collector_mutant u_mutant (`CONNECT(b));

  // the queue allocates only a free slot, and the response path takes only a complete one
  always_comb begin
    assume (!slot_alloc || a_free_any);
    assume ((read_take & ~a_complete) == '0);
  end

  logic started = 1'b0;
  always_ff @(posedge clk_core) started <= 1'b1;
  always_comb if (!started) assume (core_reset);

  // Every output agrees, and so does what a taken slot carries: its fields
  // and the halves of its mask. The filler half of a pair is not compared.
  always_comb begin
    if (started) begin
      assert (a_free_any == b_free_any);
      assert (a_free_index == b_free_index);
      assert (a_complete == b_complete);
      assert (a_valid == b_valid);
      for (int s = 0; s < 8; s++) begin
        if (a_valid[s]) begin
          assert (a_arrived[2*s +: 2] == b_arrived[2*s +: 2]);
          assert (a_pair[s] == b_pair[s]);
          assert (a_mask[2*s +: 2] == b_mask[2*s +: 2]);
          assert (a_tag[5*s +: 5] == b_tag[5*s +: 5]);
          assert (a_gen[s] == b_gen[s]);
          assert (a_row[8*s +: 8] == b_row[8*s +: 8]);
          for (int h = 0; h < 2; h++) begin
            if (a_arrived[2*s + h]) begin
              assert (a_data[128*s + 64*h +: 64] == b_data[128*s + 64*h +: 64]);
            end
          end
        end
      end
    end
  end
endmodule
"""

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_verilog -sv -formal original.sv mutant.sv miter.sv
prep -top miter

[files]
original.sv
mutant.sv
miter.sv
"""


def collector(name, text):
    text = text.replace("module lane_collector", f"module {name}", 1)
    text = text.replace("  import bde_pkg::*;\n", "", 1)
    text = text.replace("#(\n  parameter int SLOTS = 8\n)", PARAMETERS, 1)
    text = text.replace("  output logic [SLOTS*PAIR_BITS-1:0]           slot_data\n);",
                        "  output logic [SLOTS*PAIR_BITS-1:0]           slot_data,\n"
                        "  output logic [SLOTS-1:0]                     probe_valid,\n"
                        "  output logic [SLOTS*2-1:0]                   probe_arrived\n);", 1)
    text = text.replace("  // free slot\n",
                        "  assign probe_valid = valid;\n"
                        "  for (genvar p = 0; p < SLOTS; p++) begin : g_probe\n"
                        "    assign probe_arrived[2*p +: 2] = arrived[p];\n"
                        "  end\n\n  // free slot\n", 1)
    return text


# Each mutant drops slot_alloc from the compare of one slot. Lane mutant 5
# does it for the arrived bits of slot 4, lane mutant 19 for the fields of
# slot 2, and the check mutant for the arrived bits of slot 0, which is also
# the free index while every slot is taken.
def arrived_mutant(text, slot):
    block = f"""      end else begin
        if ({ALLOC}) begin
          valid[s] <= 1'b1;
        end else if (read_take[s]) begin
          valid[s] <= 1'b0;
        end
        if ((slot_alloc || s == {slot}) && slot_free_index == SLOT_BITS'(s)) begin
          arrived[s] <= 2'b00;
        end else begin
          arrived[s] <= arrived[s] | landing[s];
        end
      end"""
    assert STATE_BLOCK in text
    return text.replace(STATE_BLOCK, block, 1)


def fields_mutant(text, slot):
    line = f"      if ({ALLOC}) begin\n        slot_pair[s] <= alloc_pair;"
    assert line in text
    return text.replace(line, f"      if ((slot_alloc || s == {slot}) && slot_free_index == SLOT_BITS'(s)) begin\n"
                              "        slot_pair[s] <= alloc_pair;", 1)


# The check mutant needs eight allocations before it shows, so it gets a
# bounded run deep enough for a real trace rather than an induction step.
MUTANTS = {
    "lane_5": (lambda text: arrived_mutant(text, 4), "prove", 4),
    "lane_19": (lambda text: fields_mutant(text, 2), "prove", 4),
    "check": (lambda text: arrived_mutant(text, 0), "bmc", 12),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/collector_proof"))
    args = parser.parse_args()
    source = SOURCE.read_text()
    verdicts = {}
    for name, (mutate, mode, depth) in MUTANTS.items():
        folder = pathlib.Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "original.sv").write_text(collector("collector_original", source))
        (folder / "mutant.sv").write_text(collector("collector_mutant", mutate(source)))
        (folder / "miter.sv").write_text(MITER)
        (folder / "proof.sby").write_text(SBY.format(mode=mode, depth=depth))
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
        (folder / "sby.log").write_text(run.stdout + run.stderr)
        verdicts[name] = "PASS" if run.returncode == 0 else "FAIL"
        print(f"{name}: {verdicts[name]}")

    # the check mutant must be caught, or the proof shows nothing
    good = verdicts["lane_5"] == "PASS" and verdicts["lane_19"] == "PASS" and verdicts["check"] == "FAIL"
    print("collector proof:", "PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
