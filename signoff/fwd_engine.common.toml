# a flat block of about 90,000 cells, so the equivalence and gate-level runs get four times the default time-outs
patience = 4

# scan ports in functional mode: scan_in on the west edge, scan_out on the east
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch on pclk where chain 0 passes from its pclk flip-flops to its core_clk ones"

[[allow]]
what = "unread_input"
names = ["s_apb_paddr[0]", "s_apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_apb_pwdata[1]", "s_apb_pwdata[2]", "s_apb_pwdata[3]", "s_apb_pwdata[4]", "s_apb_pwdata[5]",
  "s_apb_pwdata[6]", "s_apb_pwdata[7]", "s_apb_pwdata[8]", "s_apb_pwdata[9]", "s_apb_pwdata[10]", "s_apb_pwdata[11]",
  "s_apb_pwdata[12]", "s_apb_pwdata[13]", "s_apb_pwdata[14]", "s_apb_pwdata[15]", "s_apb_pwdata[16]",
  "s_apb_pwdata[17]", "s_apb_pwdata[18]", "s_apb_pwdata[19]", "s_apb_pwdata[20]", "s_apb_pwdata[21]",
  "s_apb_pwdata[22]", "s_apb_pwdata[23]", "s_apb_pwdata[24]", "s_apb_pwdata[25]", "s_apb_pwdata[26]",
  "s_apb_pwdata[27]", "s_apb_pwdata[28]", "s_apb_pwdata[29]", "s_apb_pwdata[30]", "s_apb_pwdata[31]"]
reason = "CONTROL, the only writable register, has bit 0 alone, so bits 31 to 1 are never read"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "the engine reset is asynchronous outside; two flip-flops synchronize its assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asynchronous outside; two flip-flops synchronize its assertion and release"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack"]
reason = "four-phase request and acknowledge of the register access, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_clear", "u_apb.request_select"]
reason = "access fields held on the pclk side from request to acknowledge, taken on core_clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
reason = "counter snapshot held on the core_clk side while the acknowledge is up, taken on pclk only when the synchronized acknowledge is seen"
