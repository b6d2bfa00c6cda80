#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Derivative module copies with one surviving mutant
# ============================================================================

import sys

# Each entry: module, then (line as written, line as mutated) pairs. A
# mutant of one instance is selected by its generate index inside the copy.
MUTANTS = {
    # Mutant 16, FLUSH clears the pending bit of line 120 (group 7, line 8)
    "flush_clears": ("spm_line_state", [
        ("                            if (region_validate) begin\n",
         "                            if (region_validate || (g == 7 && i == 8)) begin\n"),
    ]),
    "flush_sets": ("spm_line_state", [
        ("                            if (region_validate) begin\n",
         "                            if (region_validate || (g == 7 && i == 8)) begin\n"),
        ("                                group_pending[i] <= 1'b0;\n",
         "                                group_pending[i] <= (g == 7 && i == 8);\n"),
    ]),

    # Mutant 19, op[1] read inverted by every reader, its own hold path
    # included. The copy keeps op as the value the readers see, so the bit
    # is loaded inverted and flips at every edge without a load.
    "op_flips": ("spm_regs", [
        ("            op       <= reg_wdata[31:29];\n",
         "            op       <= reg_wdata[31:29] ^ 3'b010;\n"),
        ("            range_ok <= (new_count != 10'd0) & (new_end <= LINE_LIMIT);\n        end\n",
         "            range_ok <= (new_count != 10'd0) & (new_end <= LINE_LIMIT);\n        end else begin\n"
         "            op[1]    <= ~op[1];\n        end\n"),
    ]),
    "op_inverted": ("spm_regs", [
        ("            op       <= reg_wdata[31:29];\n",
         "            op       <= reg_wdata[31:29] ^ 3'b010;\n"),
    ]),

    # Mutant 24, tag 27 turns free instead of cancelling
    "cancel_free": ("spm_fill_tracker", [
        ("                    state <= TAG_CANCELLING;\n",
         "                    state <= (g == 27) ? TAG_FREE : TAG_CANCELLING;\n"),
    ]),
    "cancel_open": ("spm_fill_tracker", [
        ("                    state <= TAG_CANCELLING;\n",
         "                    state <= (g == 27) ? TAG_OPEN : TAG_CANCELLING;\n"),
    ]),

    # Mutant 106, bank 2's merge phase follows the read also during reset
    "merge_unreset": ("spm_bank_arbiter", [
        ("            merge_phase  <= 1'b0;\n",
         "            merge_phase  <= (BANK == 2) ? buffer_read : 1'b0;\n"),
    ]),
    "merge_never": ("spm_bank_arbiter", [
        ("            merge_phase <= buffer_read;\n",
         "            merge_phase <= buffer_read && BANK != 2;\n"),
    ]),
}

if len(sys.argv) != 4 or sys.argv[2] not in MUTANTS:
    sys.exit(f"usage: mutate.py SOURCE {'|'.join(MUTANTS)} TARGET")
source, kind, target = sys.argv[1:]
module, edits = MUTANTS[kind]

text = open(source).read()

for before, after in edits:
    if text.count(before) != 1:
        sys.exit(f"{source}: expected one '{before.strip()}', found {text.count(before)}")
    line = text[:text.index(before)].count("\n") + 1
    text = text.replace(before, after)
    changed = [new for new in after.splitlines() if new not in before.splitlines()]
    print(f"{target}: line {line} '{changed[0].strip()}'")

head = f"module {module} #("
if text.count(head) != 1:
    sys.exit(f"{source}: expected one {module} module")
text = text.replace(head, f"module {module}_mutant #(")

open(target, "w").write(text)
