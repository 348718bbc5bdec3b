#!/usr/bin/env python3
import argparse
import difflib
import pathlib
import sys

SKIP = "  assign skip = skip_run & (kind == KIND_COUNT) & (level != 3'd0) & ~|word[COUNT_HI:COUNT_LO];"
OUTER = "      outer[i] = i[2:0] < level;"
SKIP_CLOSE = "  assign skip_close = word[SKIP_CLOSE_HI:SKIP_CLOSE_LO] & outer;"
STAGED = "        skip_staged[e] <= skip_zero;\n"
BUS = "  // dispatch bus\n"
HALF = "      if (in_store && full_strobe && !high_half) begin\n"

# name, what it does, file, replacements
MUTANTS = [
    ("skip_stuck_0", "the skip never taken", "loop_stack.sv",
     [(SKIP, "  assign skip = 1'b0;")]),
    ("skip_bit_ignored", "the skip taken whatever the bit", "loop_stack.sv",
     [("assign skip = skip_run & ", "assign skip = ")]),
    ("outer_inclusive", "outer levels taken as i <= level, so the skipped level decides", "loop_stack.sv",
     [(OUTER, "      outer[i] = i[2:0] <= level;")]),
    ("outer_dropped", "every level of skip_close decides", "loop_stack.sv",
     [(SKIP_CLOSE, "  assign skip_close = word[SKIP_CLOSE_HI:SKIP_CLOSE_LO];")]),
    ("outer4_level2", "outer[4] built as level[2]", "loop_stack.sv",
     [(OUTER, "      outer[i] = (i == 4) ? level[2] : i[2:0] < level;")]),
    ("own_close", "the word's own close mask in place of skip_close", "loop_stack.sv",
     [(SKIP_CLOSE, "  assign skip_close = close & outer;")]),
    ("close_or", "the word's own close mask ORed into skip_close", "loop_stack.sv",
     [(SKIP_CLOSE, "  assign skip_close = (word[SKIP_CLOSE_HI:SKIP_CLOSE_LO] & outer) | close;")]),
    ("close7_ungated", "close bit 7 passed through on a skip", "loop_stack.sv",
     [(SKIP_CLOSE, "  assign skip_close = {close[7], word[SKIP_CLOSE_HI-1:SKIP_CLOSE_LO] & outer[6:0]};")]),
    ("own_next", "the word's own next address in place of skip_next", "loop_stack.sv",
     [("  assign skip_next = word[SKIP_NEXT_HI:SKIP_NEXT_LO];", "  assign skip_next = next;")]),
    ("any_not_selected", "survivor_any taken from the word's own mask", "loop_stack.sv",
     [("  assign survivor_any = skip ? |skip_alive : |alive;", "  assign survivor_any = |alive;")]),
    ("exit_close_not_selected", "level 0's exit taken from the word's own mask", "loop_stack.sv",
     [("  assign exit_close = skip ? skip_close[0] : close[0];", "  assign exit_close = close[0];")]),
    ("load_kept", "the skipped count load still writes its level", "loop_stack.sv",
     [(" & (kind == KIND_COUNT) & ~skip;", " & (kind == KIND_COUNT);")]),
    ("level0_skipped", "the level != 0 term dropped", "loop_stack.sv",
     [(" & (level != 3'd0) & ~|word", " & ~|word")]),
    ("kind_low_only", "kind term word[62] alone, which also matches none words", "loop_stack.sv",
     [("skip_run & (kind == KIND_COUNT)", "skip_run & kind[0]")]),
    ("kind_high_only", "kind term ~word[63] alone, which also matches blocks", "loop_stack.sv",
     [("skip_run & (kind == KIND_COUNT)", "skip_run & ~kind[1]")]),
    ("detect_bit_20", "count bit 20 left out of the zero detect", "loop_stack.sv",
     [("~|word[COUNT_HI:COUNT_LO];", "~|{word[COUNT_HI:21], word[19:COUNT_LO]};")]),
    ("detect_high_bits", "zero detect on count bits 26:1 only, as load_one", "loop_stack.sv",
     [("~|word[COUNT_HI:COUNT_LO];", "~|word[COUNT_HI:COUNT_LO+1];")]),
    ("run_every_cycle", "skip_run follows the staged copy in every cycle, not only at start", "loop_stack.sv",
     [("    if (start) begin\n      skip_run <= skip_staged;\n    end", "    skip_run <= skip_staged;")]),
    ("staged_every_cycle", "skip_staged follows CONTROL in every cycle, not only at launch", "dispatch.sv",
     [(STAGED, ""),
      (BUS, "  always_ff @(posedge clk) begin\n    skip_staged <= {NUM_ENGINES{skip_zero}};\n  end\n\n" + BUS)]),
    ("staged_one_cycle_late", "skip_staged written in the cycle after the launch", "dispatch.sv",
     [(STAGED, ""),
      (BUS, "  always_ff @(posedge clk) begin\n    for (int e = 0; e < NUM_ENGINES; e++) begin\n"
            "      if (disp_valid && disp_engine == 3'(e)) begin\n        skip_staged[e] <= skip_zero;\n"
            "      end\n    end\n  end\n\n" + BUS)]),
    ("control_read_missing", "CONTROL reads 0 in bit 1", "csr.sv",
     [("        register_value[CONTROL_SKIP_ZERO] = skip_zero;\n", "")]),
    ("reset_lost", "skip_zero not cleared by rst", "csr.sv",
     [("      skip_zero <= 1'b0;\n", "")]),
    ("strobe_ignored", "skip_zero written without strobe 0", "csr.sv",
     [("        skip_zero <= data[CONTROL_SKIP_ZERO];\n", ""),
      (HALF, "      if (address == REG_CONTROL) begin\n        skip_zero <= data[CONTROL_SKIP_ZERO];\n      end\n" + HALF)]),
]

parser = argparse.ArgumentParser(description="write the mutant patches of the ECO logic")
parser.add_argument("rtl", type=pathlib.Path, help="the patched RTL folder")
parser.add_argument("out", type=pathlib.Path, help="folder of the patches")
args = parser.parse_args()

args.out.mkdir(parents=True, exist_ok=True)
for name, what, file_name, replacements in MUTANTS:
    source = (args.rtl / file_name).read_text()
    mutant = source
    for old, new in replacements:
        if mutant.count(old) != 1:
            sys.exit(f"{name}: {old.strip()!r} is not found exactly once in {file_name}")
        mutant = mutant.replace(old, new)
    diff = difflib.unified_diff(source.splitlines(keepends=True), mutant.splitlines(keepends=True),
                                f"a/rtl/{file_name}", f"b/rtl/{file_name}")
    header = f"# {what}\n# generated by eco/make_mutants.py from the patched RTL\n"
    (args.out / f"{name}.patch").write_text(header + "".join(diff))
print(f"{len(MUTANTS)} mutants in {args.out}")
