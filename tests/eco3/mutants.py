# hand-made mutants of revision 1.3's abandon and completion of a crossing: name, description, text in rtl/fwd_apb.sv
# after ECO 3 and its replacement. REVISION=eco3 tests/eco2/mutants.sh runs the bench on each, and
# tests/eco3/make_faults.py writes them as the sign-off's faults.
ABANDON = "      if (~access & (apb_state != APB_IDLE)) begin"
ABANDON_BLOCK = """      if (~access & (apb_state != APB_IDLE)) begin
        request <= 1'b0;
        apb_state <= APB_IDLE;
      end
"""
COMPLETION = "          if (ack_pclk & access) begin"
ACCESS = "  assign access = s_apb_psel & s_apb_penable;"

MUTANTS = [
    ("abandon_removed", "abandon rule removed",
     ABANDON_BLOCK,
     ""),
    ("abandon_psel", "abandon only on psel low",
     ABANDON,
     "      if (~s_apb_psel & (apb_state != APB_IDLE)) begin"),
    ("abandon_penable", "abandon only on penable low",
     ABANDON,
     "      if (~s_apb_penable & (apb_state != APB_IDLE)) begin"),
    ("abandon_both_low", "abandon only with psel and penable both low",
     ABANDON,
     "      if (~s_apb_psel & ~s_apb_penable & (apb_state != APB_IDLE)) begin"),
    ("abandon_request_up", "abandon leaves the request up",
     ABANDON_BLOCK,
     ABANDON_BLOCK.replace("        request <= 1'b0;\n", "")),
    ("abandon_not_idle", "abandon does not return to idle",
     ABANDON_BLOCK,
     ABANDON_BLOCK.replace("        apb_state <= APB_IDLE;\n", "")),
    ("abandon_in_idle", "abandon applied in idle as well",
     ABANDON,
     "      if (~access) begin"),
    ("abandon_ack_only", "abandon only while waiting for the acknowledge",
     ABANDON,
     "      if (~access & (apb_state == APB_WAIT_ACK)) begin"),
    ("abandon_idle_only", "abandon only before the request rises",
     ABANDON,
     "      if (~access & (apb_state == APB_WAIT_IDLE)) begin"),
    ("completion_ungated", "access term of the completion removed",
     COMPLETION,
     "          if (ack_pclk) begin"),
    ("access_no_penable", "access cycle decoded from psel alone",
     ACCESS,
     "  assign access = s_apb_psel;"),
    ("access_no_psel", "access cycle decoded from penable alone",
     ACCESS,
     "  assign access = s_apb_penable;"),
    ("id_old", "ID left at 0x46570102",
     "localparam logic [31:0] IDENTIFIER = 32'h46570103;",
     "localparam logic [31:0] IDENTIFIER = 32'h46570102;"),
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
