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

# Resets and register crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each synchronized by two flip-flops of its own clock in alf_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so during shift the pins reach the flip-flops directly and the tester holds them"

[[crossing]]
scheme = "other"
from = ["smp_valid", "smp_data", "sto_tready", "sti_tvalid", "sti_tdata", "sti_tlast", "flt_ready", "reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift"]
reason = "During shift the tester holds the functional inputs, and scan_en keeps them out of every flip-flop"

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

# Scan ports before stitching
[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "The chains are stitched after the clock tree, and until then the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "The chains are stitched after the clock tree, and until then no flip-flop reads the scan inputs"
