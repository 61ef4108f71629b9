# hand-made mutants of revision 1.2's PROFILE_VALID logic: name, description, text in rtl/fwd_apb.sv after ECO 2 and
# its replacement. tests/eco2/mutants.sh runs the bench on each, and tests/eco2/make_faults.py writes them as the
# sign-off's faults.
MUTANTS = [
    ("reset_lost", "profile_good's core reset lost",
     "    if (core_reset) begin\n      profile_good <= 1'b0;\n    end else if (load_start) begin",
     "    if (load_start) begin"),
    ("start_zero", "a load start sets 0",
     "end else if (load_start) begin\n      profile_good <= 1'b1;",
     "end else if (load_start) begin\n      profile_good <= 1'b0;"),
    ("error_ignored", "profile error ignored",
     "    end else if (ev_profile_error) begin\n      profile_good <= 1'b0;\n",
     ""),
    ("no_mask", "no load_busy mask",
     "assign profile_valid = profile_good & ~load_busy;",
     "assign profile_valid = profile_good;"),
    ("mask_one", "~load_busy replaced by 1",
     "assign profile_valid = profile_good & ~load_busy;",
     "assign profile_valid = profile_good & 1'b1;"),
    ("bit3", "bit at position 3, OUTPUT_VALID at 4",
     "{10'd0, profile_w, 11'd0, profile_valid, output_valid, opcode_error, profile_error, busy}",
     "{10'd0, profile_w, 11'd0, output_valid, profile_valid, opcode_error, profile_error, busy}"),
    ("bit5", "bit at position 5",
     "{10'd0, profile_w, 11'd0, profile_valid, output_valid, opcode_error, profile_error, busy}",
     "{10'd0, profile_w, 10'd0, profile_valid, 1'b0, output_valid, opcode_error, profile_error, busy}"),
    ("stuck0", "stuck at 0",
     "assign profile_valid = profile_good & ~load_busy;",
     "assign profile_valid = 1'b0;"),
    ("stuck1", "stuck at 1",
     "assign profile_valid = profile_good & ~load_busy;",
     "assign profile_valid = 1'b1;"),
    ("clear_clears", "CONTROL clear clears it",
     "    if (core_reset) begin\n      profile_good <= 1'b0;",
     "    if (core_reset | clear) begin\n      profile_good <= 1'b0;"),
    ("apb_reset_clears", "APB reset clears it",
     "    if (core_reset) begin\n      profile_good <= 1'b0;",
     "    if (core_reset | apb_reset) begin\n      profile_good <= 1'b0;"),
    ("id_old", "ID left at 0x46570101",
     "localparam logic [31:0] IDENTIFIER = 32'h46570102;",
     "localparam logic [31:0] IDENTIFIER = 32'h46570101;"),
]

if __name__ == "__main__":
    import sys
    if sys.argv[1] == "list":
        for name, what, _, _ in MUTANTS:
            print(f"{name}\t{what}")
    else:
        name, path = sys.argv[2], sys.argv[3]
        _, _, old, new = next(entry for entry in MUTANTS if entry[0] == name)
        text = open(path).read()
        if text.count(old) != 1:
            raise SystemExit(f"{name}: the text to replace occurs {text.count(old)} times in {path}")
        open(path, "w").write(text.replace(old, new))
