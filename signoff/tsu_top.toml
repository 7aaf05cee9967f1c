# Top sign-off
include = ["signoff/tsu_top.limits.toml", "signoff/tsu_top_bumps.toml"]
design = "design.json"
related_clocks = [["clk", "ctl_clk"]]
# The top holds eight banks flat: every tool gets three times its time-out.
patience = 3

[files]
synth = "build/tsu_top/1_synth.v"
odb = "build/tsu_top/final.odb"
gds = "build/tsu_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/tsu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tsu_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/common/fakeram7_128x64.sv"]

[[macro]]
name = "tsu_bank"
lef = "build/tsu_bank/tsu_bank.lef"
gds = "build/tsu_bank/final.gds"
lib = { slow = "build/tsu_bank/tsu_bank_slow.lib", typical = "build/tsu_bank/tsu_bank_typical.lib", fast = "build/tsu_bank/tsu_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched after synthesis, and each chain output is gated by scan_en"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs and enter a two-flop synchronizer of their own domain"
