include = "signoff/alf_est.limits.toml"
design = "design.json"

# A flat block of about 120,000 cells with 19,000 flip-flops
patience = 3

[files]
synth = "build/flow/results/asap7/alf_est/base/1_2_yosys.v"
odb = "build/flow/results/asap7/alf_est/base/6_final.odb"
gds = "build/flow/results/asap7/alf_est/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/alf_est_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alf_est_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched after the clock tree"

# Budgets of the inserted scan ports (the plan, Test). In the function mode
# the chains do not shift, and the ports take the core clock's budget of
# 455 ps, or the register port's 2.5 ns on chain 15; in the shift mode every
# clock runs at 10 ns and each scan port has 4 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Resets and register crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each synchronized by two flip-flops of its own clock in alf_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.status_ack"]
reason = "Configuration request and status acknowledge of the four-phase handshakes, into alf_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_ack", "u_regs.status_req", "u_core_reset_sync.second_stage"]
reason = "Configuration acknowledge, status request and the synchronized core reset, into alf_sync on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_ctrl", "u_regs.snapshot_width", "u_regs.snapshot_height", "u_regs.snapshot_lambda"]
reason = "Configuration snapshot, held from its commit until the acknowledge and taken on clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot_word", "u_regs.status_snapshot_solves"]
reason = "Status snapshot, held with its request and taken on cfg_clk only under the synchronized request"

# Output bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["sto_tdata[126]", "sto_tdata[127]"]
reason = "ALF estimator interface, Statistics beats: bits 127:126 of every beat are 0"

# Input bits that carry no information by the interface specification
[[allow]]
what = "unread_input"
names = ["smp_data[46]", "smp_data[47]"]
reason = "ALF estimator interface, Sample beat: bits 47:46 are reserved and must be 0"

[[allow]]
what = "unread_input"
names = ["sti_tdata[34]", "sti_tdata[35]", "sti_tdata[36]", "sti_tdata[37]", "sti_tdata[38]", "sti_tdata[39]", "sti_tdata[40]", "sti_tdata[41]",
  "sti_tdata[76]", "sti_tdata[77]", "sti_tdata[78]", "sti_tdata[79]", "sti_tdata[80]", "sti_tdata[81]", "sti_tdata[82]", "sti_tdata[83]",
  "sti_tdata[118]", "sti_tdata[119]", "sti_tdata[120]", "sti_tdata[121]", "sti_tdata[122]", "sti_tdata[123]", "sti_tdata[124]", "sti_tdata[125]",
  "sti_tdata[126]", "sti_tdata[127]"]
reason = "ALF estimator interface, Statistics beats: the DMA returns the beats of sto_tdata, whose bits 127:126 are 0, and each term is a block sum that fits 34 bits (ALF estimator specification, Filter and terms), so bits 41:34, 83:76 and 125:118 are 0 as sent"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "ALF estimator interface, Registers: no writable register has a field in bits 31:16, so writes ignore them"
