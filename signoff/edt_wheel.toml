include = ["signoff/edt_wheel.limits.toml", "signoff/edt_wheel.power.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/flow/6_final.odb"

# the seven-metal platform copy that the flow builds (make platform)
[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[files]
synth = "build/flow/orfs/results/asap7/edt_wheel/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edt_wheel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_wheel.shift.sdc"]

# the kit's fakeram models OR each write into the old word, and its fakeregfile model has other ports
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan flops replace the plain ones after synthesis, with their SE and the clock gates'
# test enables on scan_en; the chains are stitched to the scan ports after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is added to the layout after synthesis and is tested by the scan shift simulation"

# the slave acts on NONSEQ and SEQ alike and a BUSY transfer is treated as IDLE,
# so only htrans[1] is read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_time_sync.u_event_sync.d_reg", "u_ahb_slave.u_request_sync.d_reg", "u_ahb_slave.u_ack_sync.d_reg"]
gated_by = ["u_time_sync.u_cross_reset_clk.sync_reg", "u_ahb_slave.u_cross_reset_clk.sync_reg", "u_ahb_slave.u_cross_reset_ahb.sync_reg"]
reason = "toggles of the time-step and load events, of AHB requests and of their acknowledges, each into a two-flop synchronizer held in the crossing's own reset"

[[crossing]]
scheme = "qualified"
from = ["u_time_sync.held_step_reg", "u_time_sync.held_code[*]_reg", "u_time_sync.held_load_reg", "u_time_sync.held_time[*]_reg", "u_ahb_slave.request_write_reg", "u_ahb_slave.request_wdata[*]_reg", "u_ahb_slave.request_addr[*]_reg", "u_ahb_slave.response_data[*]_reg"]
reason = "held with their toggle and sampled only in the cycle after the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_hresetn", "ts_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_reg", "u_ahb_reset.sync_reg", "u_ts_reset.sync_reg", "u_ahb_slave.u_cross_reset_ahb.sync_reg", "u_time_sync.u_cross_reset_ts.sync_reg"]
modes = ["func"]
reason = "synchronized domain resets combined into each crossing's own reset, asserted at once and released through a reset synchronizer in each of its two domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "ahb_hresetn", "ts_rst_n"]
modes = ["shift"]
reason = "scan shift: scan_mode bypasses the reset synchronizers, so the reset pins are held inactive by the tester and drive the flops directly"
