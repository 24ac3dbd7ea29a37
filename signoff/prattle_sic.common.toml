[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/flow/kit/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/flow/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins released through their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed and the resets are held inactive"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed; the interface ignores the byte address bits"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31:24; the interface says unused bits ignore writes"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave registers its response in the setup cycle from apb_psel and its own apb_pready, so every access completes in its first access cycle and the enable adds nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack", "u_apb.cfg_req", "u_apb.cfg_wanted", "u_apb.stat_ack", "u_apb.stat_req"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.sync_stage2"]
reason = "the APB side sees the synchronized core reset through its own two-flop synchronizer, to answer COMMIT and STATUS with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_held"]
to = ["u_apb.pending_cfg"]
reason = "the configuration is held from request to acknowledge and taken only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.stat_held"]
to = ["u_apb.status"]
reason = "the status is held from request to acknowledge and taken only when the synchronized request rises"
