# radio_trigger sign-off settings shared by every configuration

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pins without a locked budget
[[timing.port]]
name = "sample_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "sample_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pps_in"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mbist_*"
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports in shift, at their functional budgets
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trig_out"
modes = ["shift"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "readout_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SRAM macros from the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/queue_macro_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Crossings
[[crossing]]
scheme = "other"
from = ["sample_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan controls every reset pin"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "apb_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["pps_in", "test_mbist_en"]
reason = "station 1PPS and MBIST request, outside pins with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.sample_running"]
reason = "the sample domain's out-of-reset flag, which the APB bridge's responses read as data"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_addr", "access_wdata",
        "u_apb_bridge.rdata_hold", "u_apb_bridge.error_hold"]
reason = "held while the request or acknowledge that follows them passes its synchronizer"

# Scan
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after global placement"

[[timing.port]]
name = "test_scan_*"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the apb_clk tree to the sample_clk tree"

[power]
workload = "test=workload"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers sit at word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the bridge starts a transfer on apb_sel alone, so that an access phase in the first cycle after apb_rst_n is served"

[[allow]]
what = "unread_input"
names = ["apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a writable field above bit 25"
